Run 12: detailed route, ECO and the first full sign-off
=======================================================

Run 12 is ``make signoff FLOW_THREADS=12 ROUTE_THREADS=10 SIGNOFF_JOBS=12`` in a checkout whose stages up to global route have the same inputs as run 11's, content for content, so it started at detailed routing of run 11's global-route database. It ran at 57d9399, then at d8734f8, aeeeae9 and 86b616c after each of the three faults below. Each fix touched only the stage that failed, so the stages before it were kept. The sign-off command was still in its last checks when these figures were taken, so its verdict line, ``runs/signoff.csv`` and the own steps that ``scripts/signoff.sh`` runs after it are not in this record.

.. figure:: routed.png

   Final layout of run 12: line macros along the north edge, arrival logic (blue), store (green), write crossing and AXI writer (orange), registers (purple).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - detailed route
     - 37,626 markers after the first pass, then 4,974, 3,437, 66, 11, 3, 3 and 0; 966,382 um of wire, 1,304,430 vias, no antenna violation; 37.5 GB peak in the router, 38.4 GB for the stage
     - 5,344 s
   * - ECO, gen4
     - extracted: setup -68.4 ps (TNS -6.5 ns, 419 endpoints), hold -5.7 ps; after the repair: setup -25.6 ps (TNS -1.4 ns), hold met with 161 buffers; 165 new and 281 changed cells, 852 nets routed again, 1,732 markers after the first pass and none after the fourth
     - 3,246 s, 41.1 GB
   * - final
     - 105,225 cells in the netlist (93,271 LVT, 11,934 RVT, no SLVT, 20 macros), 461,894 fillers; gen4 setup -21.16 ps (TNS -0.61 ns), gen3 met, hold met in gen4 and gen3 and -7.22 ps in shift (flow's own report on the final SPEF)
     - 143 s
   * - views
     - Liberty of the block for gen4, gen3 and shift at the slow and fast corners, the SDC of each mode as read, with the GDS, abstract LEF, netlist and SPEF
     - about 840 s
   * - sign-off
     - see below
     - over 2,500 s at ``-j 12``

Faults found on the way
-----------------------

The first attempt routed to no markers in about 95 minutes and then stopped before writing its database:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [ERROR DPL-0050] No fillers found for RVTN.

The repairs place RVT buffers (8,868 ``BUFx2_ASAP7_75t_R`` alone), and the filler step needs fillers for each implant in the rows. The routing stages now add the RVT fillers, and the detailed route stage saves the routed database before the fillers (d8734f8). The second attempt repeated the first route exactly, marker for marker.

The final stage then stopped at ``invalid command name "find_physical_only_masters"``, a helper of the stock flow's scripts that OpenROAD does not have. The netlist now leaves out fillers and taps by master name (aeeeae9). The stream step stopped at ``Cannot determine format from filename``, because klayout takes the format from the output name and the flow wrote to ``.gds.partial``. It now writes to ``murrelet_rse.partial.gds`` (86b616c).

Sign-off
--------

``signoff run signoff/murrelet_rse.toml --record -j 12`` judged the final database, GDS and netlist. The committed ``signoff/pending`` was still that of run 11, so every check whose row named a missing database now passed and failed on its stale row ("nothing fails under the pending row ...: remove the row"). Those rows are removed. The figures:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, equiv, crossings, bench, coverage, mutants
     - pass
   * - gatesim
     - every bench run passes on the synthesized and the final netlist, the rate switch included
   * - placement, grid, antenna, power, parasitics, corners
     - pass (the kit states no antenna rules; one set of RC rules serves both corners)
   * - drc
     - pass on 114 of the die's 567 windows; 67,006 markers lie in 17 rules that stock blocks break too and are not judged
   * - lvs
     - pass, with the four SRAM macros as black boxes taken as their LEF pins; the kit has no LVS deck, so metal and vias are traced to the cells' pins
   * - slack
     - 61 of 63 items pass; gen4 setup at SS -21.2 ps (116 endpoints, TNS -0.61 ns) at split clock gate enables, and shift hold at FF -0.09 ps at one endpoint
   * - electrical
     - slew over 0.32 ns at 459 pins at SS, worst 0.546 ns at the test enables of split clock gate copies; ``clk_g3``, ``clk_g4`` and ``scan_clk`` reach the clock mux's cells with no buffer
   * - rtl
     - 1,048 registers and 62 macro inputs differ, and 330 RTL registers have no partner, as on run 11's netlist (see below)
   * - macros, routing, ir, clocks, sdc, constrained, exceptions, record
     - not reached when these figures were taken, after 50 minutes; the three SDC audits had run 17 minutes each on one thread

The rtl check fails on names. This synthesis widened register arrays into single words, so that ``shadow_room[0][100]`` holds a bit of the RTL's ``shadow_room[10]``, and recoded the register block's state machine, adding ``state[3]`` and ``state[4]``. The check cannot pair those flops, and every register that they feed differs with them. Synthesis now runs synth's coarse steps without FSM recoding, with ``memory -nowiden`` and with read ports left unregistered (e7884bc, 2e833bf). On the floorplan netlist of that synthesis every rtl item passes, with 0 differences in 64 random runs of 20,000 cycles, once the three close status flops that it removes as constant are listed under ``[[retimed]]``. That synthesis has 87,070 cells against 87,171 and has not been routed yet.

Timing on the routed database
-----------------------------

Every gen4 setup miss left after the ECO ends at the enable of a split clock gate copy. The repair moved only the worst path (``-repair_tns 0``), resizing 48 cells:

.. code-block:: text

   u_store.head_select[179]$_DFF_P_/QN    _140752__part77/ENA    -21.16
   u_store.ring_dropping[49]$_SDFF_PN0_/QN _140766__part36/ENA   -18.51
   u_store.u_completion.front_ring[3]$_DFF_P_/QN _140765__part4/ENA -16.01

The project's own checks were run on the final database and SPEF with the same commands that ``scripts/signoff.sh`` uses, beside the sign-off command, so that their figures were in before it ended:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/check_floorplan.py`` (``make check_layout``)
     - die 270.000 x 202.500 um, core 261.360 x 196.020 um, utilization 65.1%, SLVT 0.0% of 105,205 cells, 31 flops off the chains; fails on the six clk_core chains (4,419 to 4,446 flops against 1,600), listed as scan_chain_length
   * - ``scripts/scan_shift.py`` on the final netlist
     - every chain traced and shifted intact, 4,646 cycles
   * - ``make check_clocks``
     - clk_core 492.0 ps and 92.8 ps at SS in gen4, 290.8 ps and 54.1 ps at FF; clk_host 376.5 ps in shift at SS; listed as clock_tree
   * - ``make check_ports``
     - at SS ``axi_awready`` misses setup by 60.6 ps and every hold is met; at FF the outputs miss hold by up to 148.2 ps (``axi_awaddr[41]``); listed as port_timing_partner

.. code-block:: text

   mode   corner  tree      clock     registers  macros  insertion (ps)  limit  skew (ps)  limit  result
   gen4   SS      clk_core  clk_g4    26588      24      492.0           380    92.8       80     over
   gen4   SS      clk_host  clk_host  1100       4       309.3           350    65.6       80     pass
   gen4   FF      clk_core  clk_g4    26588      24      290.8           380    54.1       80     pass
   shift  SS      clk_host  scan_clk  1100       4       376.5           350    65.6       80     over

The routed tree is about 60 ps shorter at SS than run 11's placement estimate (554.6 ps and 114.9 ps), and its skew 22 ps smaller.

Not run or not finished
-----------------------

- The ECO repaired gen4 alone (``ECO_MODES``), and its setup repair only the worst path, so 116 gate-enable endpoints still miss gen4 setup, and shift misses hold by 0.09 ps.
- The synthesis that keeps the RTL's flop names (2e833bf) is not yet placed or routed; the rtl figures above are from the earlier one.
- The clock trees, the port timing with the partner's insertion delay, the chain length and the cell count miss their targets, as listed in ``signoff/pending``.
- DRC ran on 114 of 567 windows, as the sign-off command chooses for a die of this size.
