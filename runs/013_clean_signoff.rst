Run 13: make signoff from an empty build
========================================

Run 13 is ``make signoff FLOW_THREADS=12 ROUTE_THREADS=10 SIGNOFF_JOBS=12`` in a clean checkout of e0c8a69 with an empty ``build/``, so every stage ran from synthesis on. It is the first whole run of the synthesis that keeps the RTL's flop names (2e833bf). Before the sign-off step, ``signoff/pending`` in that checkout was replaced with that of aeeb761, which drops the rows of checks that passed on run 12's layout, adds rows for the markers that the ECO left (below), and carries the figures of run 12 and of this run's own checks. Every other file was that of e0c8a69. The flow stages took 4 h 49 min, from synthesis to the last view.

.. figure:: routed.png

   Final layout of run 13: line macros along the north edge, arrival logic (blue), store (green), write crossing and AXI writer (orange), registers (purple).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - synthesis
     - 87,070 cells, 27,772 flops, 821 clock gates, 20 macros
     - 168 s
   * - floorplan, grid, scan
     - die 270.00 x 202.50 um, core 261.36 x 196.02 um, 55.9% utilization
     - 158 s
   * - placement
     - 62% utilization; gen4 setup -19.5 ps (TNS -0.02 ns), gen3 met
     - 2,356 s, 3.2 GB
   * - tree, stitching, repairs
     - gen4 setup -253.2 ps after the tree, -85.0 ps after the repair of the worst path (2,023 endpoints, all at split clock gate enables); 3,295 hold buffers in gen4 and 2,024 in shift; gen3 met
     - 1,187 s
   * - global route
     - no overflow; M7 carries 3.5% of the routes; gen4 setup -84.4 ps (TNS -21.2 ns), hold -1.5 ps
     - 760 s, 5.1 GB
   * - detailed route
     - 38,098 markers after the first pass, then 4,878, 3,447, 95, 6, 4, 4 and 0; 965,188 um of wire, 1,302,600 vias; 38.2 GB peak
     - 5,665 s
   * - ECO, gen4
     - extracted: setup -87.8 ps (TNS -28.9 ns, 1,028 endpoints), hold -2.1 ps; after the repair: setup -50.4 ps (TNS -13.5 ns, 639 endpoints), hold met with 123 buffers; 165 new and 311 changed cells, 922 nets routed again. The router stopped twice on DRT-1231 at an SE pin, and each time the flow took all wires off that pin's net, three scan enable branch nets in all. The third route went from 4,417 markers after its first pass to 1,284, 1,210, 1,055 and then 1,047 in each of the 61 passes left, and the stage wrote the database with them
     - 4,912 s, 41.2 GB
   * - final
     - 104,550 cells in the netlist (93,288 LVT, 11,242 RVT, no SLVT, 20 macros), 473,844 fillers and taps; gen4 setup -51.6 ps (TNS -13.4 ns) and hold met in the flow's own report on the final SPEF
     - 110 s, and the GDS
   * - views
     - Liberty for gen4, gen3 and shift at the slow and fast corners, and the SDC of each mode
     - about 790 s
   * - sign-off
     - see below
     - over 3,100 s at ``-j 12``

Sign-off
--------

``signoff run signoff/murrelet_rse.toml --record -j 12`` judged the final database, GDS and netlist.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, equiv, crossings, bench, coverage, mutants, placement, grid, power, parasitics, corners, macros
     - pass
   * - gatesim
     - every bench run passes on the synthesized and the final netlist, the rate switch included
   * - lvs, drc
     - fail on their pending rows only: both pass on the layout, so the rows for the ECO's router markers were not needed. LVS takes the SRAM macros as black boxes and traces metal and vias to the cells' pins, and the deck ran on 114 of the 567 windows, which did not catch the markers (65,927 markers in 17 rules that stock blocks break too are not judged)
   * - slack
     - 57 of 63 items pass; gen4 setup at SS -51.6 ps (684 endpoints, TNS -13.38 ns) at split clock gate enables; hold at FF -5.0 ps in gen4 and -4.5 ps in gen3 at ``tl_data[43]``, -28.9 ps in shift (45 endpoints); output hold in shift -7.8 ps at TT and -16.6 ps at FF at ``axi_awaddr[28]``
   * - electrical
     - slew over 0.32 ns at 563 pins at SS (613 at FF), worst 0.493 ns at the test enables of split clock gate copies; ``_093497_/Y`` at 24.3 fF against 23.0 fF
   * - ir
     - 21.6% on VDD (152 mV at ``u_arrival.u_context.u_ram_masks``, the north-west corner) and 10.9% on VSS, with the ten feed points
   * - rtl
     - pass, 7 of 7 items: the synthesis that keeps the RTL's flop names pairs every register and macro input of the final netlist with the RTL (on run 12's netlist 1,048 registers and 62 macro inputs differed)
   * - routing, clocks, sdc, constrained, exceptions, record
     - not ended when this record was written, 53 minutes into the command, with the three single-threaded SDC audits still running (about 35 minutes each on run 12's layout); on run 12's layout routing, sdc and exceptions passed, and clocks and constrained failed as listed in ``signoff/pending``

.. code-block:: text

   fail setup/gen4/SS: -0.05162 ns (at least 0), u_arrival.a6_full_a$_DFF_P_/QN to _140376__part66/ENA; 684 of 61128 endpoints miss, by 13.38 ns in all
   fail drop/VDD: 21.648 % (at most 3), 152 mV at u_arrival.u_context.u_ram_masks.u_macro (8.5, 185.136)
   fail slew/gen4/SS: 563 pins over; worst _140498__part14/SE 0.4931 ns (at most 0.32)

The drop analysis of the grid trials below gave 21.58% for this grid on run 12's database, at the same macro, so the trials and the sign-off analysis agree to 0.1 point.

Project checks
--------------

The project's own checks were run on the final database and SPEF with the commands of ``scripts/signoff.sh``, beside the sign-off command, so that their figures were in before the run's own steps reached them.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/check_floorplan.py`` (``make check_layout``)
     - die 270.000 x 202.500 um, core 261.360 x 196.020 um, utilization 65.0%, SLVT 0.0% of 104,530 cells, 31 flops off the chains; fails on the six clk_core chains (4,414 to 4,439 flops against 1,600), listed as scan_chain_length
   * - ``scripts/scan_shift.py`` on the final netlist
     - every chain traced and shifted intact, 4,639 cycles
   * - ``make check_clocks``
     - clk_core 483.9 ps and 103.0 ps at SS in gen4, 295.0 ps and 67.0 ps at FF; clk_host 277.9 ps at SS, 338.3 ps in shift, now within 350 ps; listed as clock_tree
   * - ``make check_ports``
     - at SS ``axi_bvalid`` misses setup by 55.7 ps and ``axi_awaddr[28]`` hold by 12.1 ps; at FF the outputs miss hold by up to 168.2 ps (``axi_awaddr[28]``); listed as port_timing_partner

.. code-block:: text

   mode   corner  tree      clock     registers  macros  insertion (ps)  limit  skew (ps)  limit  result
   gen4   SS      clk_core  clk_g4    26566      24      483.9           380    103.0      80     over
   gen4   SS      clk_host  clk_host  1100       4       277.9           350    42.0       80     pass
   gen4   FF      clk_core  clk_g4    26566      24      295.0           380    67.0       80     pass
   shift  SS      clk_core  scan_clk  26566      24      499.9           380    103.1      80     over
   shift  SS      clk_host  scan_clk  1100       4       338.3           350    42.0       80     pass

Power grid
----------

The drop check ran for the first time on run 12's final layout, in a run of the last eight sign-off checks beside this one. It found 32.9% on VDD and 20.1% on VSS against 3%, with the eight VDD feed points of an older ``signoff/bumps.toml``:

.. code-block:: text

   fail drop/VDD: 32.854 % (at most 3), 230 mV at u_write_fifo.g_data[1].u_ram.u_macro (245.452, 40.128)
   fail drop/VSS: 20.148 % (at most 3), 141 mV at u_write_fifo.g_data[1].u_ram.u_macro (245.452, 40.128)

The block draws 137 mW, and a static drop of this size is spread over the whole die, not local to the macros. The sign-off analysis takes 0.401 ohm per square for M8 and M9, the figure of M7, since the kit gives those two layers none. The mesh of 1.6 um straps at 25 um pitch then has about 6 ohm per square per net in each direction, and each feed point carries about 20 mA.

The grid was resized with OpenROAD's drop analysis, set up by hand on run 12's final database with the instance power of the sign-off run, the kit's per-square resistances, and the ten VDD feed points of the present ``signoff/bumps.toml``. Each trial built the grid again with ``pdngen`` over the routed cells. Straps wider than 2.0 um are not allowed on M8, and from 1.0 um width an M8 strap needs 1.0 um to its neighbour, so the mesh can only become denser, not wider.

.. list-table::
   :header-rows: 1

   * - M7 straps
     - M8 and M9 straps
     - Macro M5 straps
     - Worst VDD drop
   * - 0.544 um at 25 um
     - 1.6 um at 25 um
     - 0.12 um at 2.7 um
     - 21.58% (run 12's grid)
   * - 1.056 um at 6.25 um
     - 1.6 um at 5.2 um
     - 0.216 um at 1.35 um
     - 3.22%
   * - 1.056 um at 4.0 um
     - 1.6 um at 5.2 um
     - 0.216 um at 1.35 um
     - 2.88%
   * - 1.056 um at 4.0 um
     - 0.48 um at 1.04 um
     - 0.216 um at 1.35 um
     - 3.15%
   * - 1.568 um at 4.0 um
     - 1.6 um at 5.2 um
     - 0.216 um at 1.35 um
     - 2.46%

The last row is now in ``flow/grid.tcl`` (080f855). Signals used 3.5% of M7 in this run's global route, so the wide M7 straps leave it ample room. The worst point is the north-west corner, about 50 um from the nearest VDD feed point, with the context macro there 4 to 5 mV below the grid around it. The trials differ from the sign-off analysis in the size of the feed point shape, and the figure is an estimate until a whole run has the new grid.

Changes after this run
----------------------

These changes are on main and have not yet been through a whole run. Each was measured on run 12's databases at the stage it changes.

.. list-table::
   :header-rows: 1

   * - Change
     - Measured
   * - Denser grid (080f855)
     - see above; the grid stage takes 229 s against 134 s
   * - Buffer at ``clk_g4``, ``clk_g3`` and ``scan_clk``, test enable buffer trees (8862e18)
     - worst test enable slew at gate SE pins 299.7 to 89.0 ps at the tree stage (SS, placement estimate), 3,150 buffers; clk_core insertion 554.6 to 565.5 ps in gen4
   * - ``repair_design`` after the tree (2e6dd8e)
     - the test mode select to the three test muxes, stretched when the builder moves them, 423 to 488 ps before and no slew violation after (2 buffers)
   * - ECO setup repair of every violating endpoint on placement estimates, and the gate test enables buffered (b779d83)
     - on run 12's routed database and SPEF, the repair part ends with setup met in gen4 (WNS 0.00 ps, from -68.4 ps) and hold met at FF, 235 new and 995 changed cells, 2,705 nets to route again
   * - ECO in shift after gen4 (93476d7)
     - for the 0.09 ps shift hold miss of run 12; not measured
   * - ``scan_in`` to the SI pins bounded by one scan_clk period in the function modes, instead of a setup false path (f900259)
     - an early sign-off run on this run's stitched database passes constrained, exceptions and sdc, where the old constraint fails constrained on the eight chain heads

Not run or not finished
-----------------------

- The ECO repaired gen4 alone, and its setup repair only the worst path, so 684 gate-enable endpoints still miss gen4 setup and shift misses hold. The ECO stage does not stop on the markers that its reroute leaves.
- The pending rows for lvs and drc were written from the ECO's markers before those checks ran, and both checks passed, so each failed on its row. They are removed. The run's verdict line is therefore FAIL whatever the checks still running give.
- The sign-off command's verdict line, ``runs/signoff.csv`` and the own steps that ``scripts/signoff.sh`` runs after it had not come when this record was written. The own checks in the table above ran the same commands on the same files.
- The changes listed above, made from this run's and run 12's findings, have not been through a whole run.
- DRC ran on 114 of 567 windows, as the sign-off command chooses for a die of this size.
