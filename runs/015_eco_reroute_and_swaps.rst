Run 15: make signoff to the end, with the ECO's full reroute and threshold voltage swaps
=========================================================================================

Run 15 is ``make signoff FLOW_THREADS=14 ROUTE_THREADS=10 SIGNOFF_JOBS=13`` in a clean checkout. Synthesis, floorplan, grid, scan insertion and placement were taken from run 14's build, whose inputs hash the same at this commit, so the run began at the tree stage, which changed in d5f582c. ``make route`` ran first at 4aff092; the checkout then moved to a2e6290, which changes only the ECO (``flow/eco.tcl``, ``flow/eco_route.tcl``, ``flow/eco_vt.tcl``, ``flow/flow.mk``) and the README, and ``make signoff`` went on from the routed database with every stage before it unchanged.

.. figure:: final_015.png

   Run 15's final layout: line macros along the north edge, arrival logic (blue), store (green), write crossing and AXI writer (orange), registers (purple).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - synthesis to placement
     - as in run 14 (87,070 cells; 62% utilization; gen4 setup -47.1 ps at placement)
     - taken from run 14
   * - tree
     - 101,637 cells after the tree, with a buffer at each macro clock pin and split gate copies of more than four registers as ICGx5 (d5f582c)
     - 164 s
   * - stitching and repairs
     - gen4 setup from -245.0 ps to -29.9 ps (360 endpoints, at split clock gate enables); 4,366 hold buffers in gen4, 2,491 in shift, 22 in gen3
     - 365 s, 130 s and 158 s for the repairs
   * - global route
     - no overflow; M7 carries 5.4% of the routes; 108,820 cells; gen4 setup -55.0 ps (TNS -19.5 ns), hold -22.9 ps in every mode
     - 657 s, 5.3 GB
   * - detailed route
     - 36,442 markers after the first pass, then 4,713, 3,368, 43, 17, 8 and 0; 1,005,248 um of wire, 1,344,808 vias
     - 4,545 s, 46.6 GB peak
   * - ECO, gen4
     - extracted: setup -85.0 ps (TNS -29.1 ns), hold -25.4 ps (TNS -0.29 ns); after the repair with 10 ps of setup margin: setup -9.5 ps at one endpoint on placement estimates, hold met; 398 new and 1,181 changed cells, 3,090 nets touched
     - 418 s
   * - ECO, shift
     - hold -28.0 ps (TNS -0.44 ns) to met; 145 new and 1,142 changed cells, 2,082 nets touched
     - 198 s
   * - ECO, routes
     - wires taken off 106,279 nets; global route without overflow (185 s); detailed route 37,454 markers after the first pass, then 4,655, 3,140, 112, 1, 1 and 0; 1,005,050 um of wire, 1,346,077 vias
     - 4,843 s, 47.7 GB peak
   * - ECO, threshold voltage swaps
     - on the new routes' extracted parasitics gen4 setup -59.0 ps (TNS -0.29 ns) and hold -2.0 ps; 69 swaps to SLVT, then setup met and hold unchanged; SLVT 69 of 108,661 cells (0.06%)
     - 286 s
   * - final
     - 109,383 cells in the netlist (96,154 LVT, 13,140 RVT, 69 SLVT, 20 macros); in the flow's report on the final SPEF setup met in every mode and hold -2.2 ps at FF in gen4, gen3 and shift (``u_store.u_lists.held_select[1][49]`` to ``u_store.head_select[113]``; an SRAM data input -1.7 ps; ``dl_data[70]`` -0.7 ps)
     - 106 s, and the GDS
   * - views
     - Liberty for gen4, gen3 and shift at the slow and fast corners, and the SDC of each mode
     - about 13 minutes
   * - sign-off
     - see below
     - 4,431 s for its longest check (routing) at ``-j 13``

The ECO's repairs were followed by a route of the whole design instead of a reroute of the nets that they touched, and that route went to no markers in seven passes, as the route stage had. The repairs' 10 ps of setup margin did not hold for every path on the new wires: one path came back at -59.0 ps, and 41 endpoints missed by 0.29 ns in all, which 69 swaps to SLVT then cleared.

The swap session took the wires off the nets of the swapped cells
-------------------------------------------------------------------

``flow/eco_vt.tcl`` as run here (a2e6290) made the swaps inside the repair, with an incremental global route session open, and wrote that session's database. On it 216 signal nets had no wires: the nets of the 69 swapped cells. The final stage does not check for unrouted nets, so the layout went to sign-off that way, and LVS found the 216 nets open and the parasitics check found them without parasitics:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 742 s
           fail opens: 216 of 111429 nets open: net11994 (_105234_/A on M1 at 68.391 66.825 um does not reach _081378_/A), ...
   FAIL  parasitics   0 of 3 items passed, 1839 s
           fail SS: 216 of 111272 loaded nets have no or partial parasitics (unrouted or open?): _000040_, _000433_, _002066_, _003827_, _004665_ and 211 more

Since 5437f8e the repair session only lists its swaps, and ``flow/eco_vt_apply.tcl`` makes them on the routed database in a session with no repair or router, and fails if any signal net is without wires before or after, or if a swap changes more than the threshold voltage. On this run's rerouted database at 14 threads, as in the run, ``eco_vt.tcl`` chose the same 69 swaps (gen4 setup -59.04 ps to met, hold -2.03 ps unchanged) in 306 s, and the apply step made them in 8 s with no net left without wires. The apply step stopped as it should on this run's swapped database (216 nets without wires) and on a swap to another size (INVx3 to INVx4). The final stage was then run on that database in a build of its own (``make final`` with the ECO stage's output taken as given), and ``signoff run --only lvs,parasitics`` and ``--only slack`` judged it:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 269 s
   PASS  parasitics   3 of 3 items passed, 1567 s
   OPEN  slack        57 of 63 items passed, 1014 s
           fail hold/gen4/FF: -0.003843 ns (at least 0), dl_data[70] to u_store.fill_size[6]$_DFF_P_/D; 4 of 61048 endpoints miss, by 0.008186 ns in all
           fail hold/gen3/FF: -0.002859 ns (at least 0), dl_data[70] to u_store.fill_size[6]$_DFF_P_/D; 4 of 61049 endpoints miss, by 0.007202 ns in all
           fail hold/shift/FF: -0.002343 ns (at least 0), dl_data[70] to u_store.fill_size[6]$_DFF_P_/D; 4 of 61135 endpoints miss, by 0.006686 ns in all

Setup is met there in every mode at every corner; hold also misses by under 1 ps at SS and TT in gen4 and at TT in shift.

Everything else in the sign-off below judged run 15's layout with the 216 nets open, so the timing and electrical figures of those nets are missing from it; the other 111,213 nets and every cell are the same in both layouts.

Sign-off
--------

``signoff run signoff/murrelet_rse.toml --record -j 13`` judged the final database, GDS and netlist of the run, with ``signoff/pending`` as it stood at a2e6290.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, placement, structure, design, coverage, mutants, rtl, equiv, grid, power, corners, macros, crossings, exceptions, sdc
     - pass; equivalence compared with ``scan_en`` and ``test_mode`` at 0
   * - bench, gatesim
     - every bench run passes on the RTL and on the final netlist, the rate switch included
   * - slack
     - open: setup met at SS in every mode; hold misses at ``dl_data[70]`` to ``u_store.fill_size[6]`` in every mode, by 4.6 ps at FF in gen4, 3.6 ps in gen3 and 4.8 ps in shift (4 endpoints each), and by up to 2.1 ps at TT and 1.5 ps at SS
   * - electrical
     - open: slew over 0.32 ns at 6 pins at SS in each mode, worst ``beat_addr[11]$_DFF_P_/SI`` at 0.345 ns
   * - ir
     - 2.48% on VDD (17.3 mV) and 2.29% on VSS (16.0 mV) against 3%; fails only on its pending row from run 13, now removed
   * - clocks, constrained
     - every item passes; each fails only on its pending row, now removed
   * - drc
     - fail: 126 markers of M7.W.2 (max. horizontal width of M7 640 nm) in the 114 of 567 windows that the deck ran on, at the vertical M7 power straps of ``flow/grid.tcl``, 1.568 um wide; now in ``signoff/pending``
   * - lvs, parasitics
     - fail: 216 of 111,429 nets open and without parasitics, the nets of the 69 swapped cells (above)
   * - routing
     - open (row ``murrelet_rse:routing``): 216 of 111,427 signal nets open, the same nets; the other items pass
   * - verdict
     - ``SIGNOFF FAIL murrelet_rse (not signed off): 19 passed; failed: ir, drc, lvs, parasitics, clocks, constrained; open: routing, slack, electrical``; the figures went into ``runs/signoff.csv`` (setup slack 1.6 ps, hold slack -4.8 ps, wire length 999,989 um, power 137.5 mW)

Own checks
----------

``scripts/signoff.sh`` ran them beside the sign-off command on the final database and SPEF.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/xcheck.sh``, ``scripts/rate_pulse.py``
     - pass; shortest clk_core pulses 0.500 ns high and low through both switches
   * - ``scripts/scan_shift.py`` on the final netlist
     - pass: 8 chains shift intact in 4,640 cycles
   * - bumps
     - the feed points from the final grid equal ``signoff/bumps.toml`` (10 VDD, 10 VSS)
   * - ``make check_layout``
     - open (``scan_chain_length``): die 270.000 x 202.500 um, core 261.360 x 196.020 um, utilization 66.0%, SLVT 0.1% of 109,363 cells; the six clk_core chains hold 4,416 to 4,440 flops against 1,600
   * - ``make check_clocks``
     - open (``clock_tree``): clk_core 501.5 ps and 83.7 ps at SS in gen4 (497.4 ps in gen3, 472.6 ps in shift), 305.8 ps and 55.6 ps at FF; clk_host 268.7 ps and 30.9 ps; pclk 158.5 ps and 8.3 ps
   * - ``make check_ports``
     - open (``port_timing_partner``): ``axi_wready`` setup -55.0 ps and ``dl_data[70]`` hold -10.5 ps at SS in gen4; output hold at FF down to -134.3 ps (``axi_wvalid``); R9 setup against the mean clock arrival 224.3 ps to ``axi_wdata``, 241.0 ps to ``axi_wstrb``, 214.4 ps to ``dl_ready`` and 325.4 ps to ``cl_data``

Changes made during the run
---------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason and measurement
   * - The ECO's repairs no longer reroute the nets they touch; every signal net loses its wires and the design is routed again, global route in ``flow/eco_route.tcl`` and detailed route with the route stage's ``flow/detail_route.tcl`` (df8c671)
     - run 14's reroute of the touched nets stopped twice on DRT-1231 and its first pass cost 82% of a full first pass; on run 14's routed database the new recipe ran the two repairs (2,085 and 1,891 nets touched) and the global route of every net (no overflow) before it was stopped at the detailed route, which this run then ran in full
   * - The ECO's setup repair keeps 10 ps of margin, and its repair sessions run at ``FLOW_THREADS`` (df8c671)
     - the worst gen4 path moved by 8.8 ps from global to detailed route in run 14; this run's new wires moved one path by more (-59.0 ps)
   * - Threshold voltage swaps on the new routes' extracted parasitics, SLVT allowed (a2e6290)
     - on run 14's routed database 190 swaps took gen4 from -95.9 ps to met, hold unchanged, in 425 s
   * - The swaps are chosen in ``flow/eco_vt.tcl`` and made in ``flow/eco_vt_apply.tcl`` on the routed database, which fails on any net without wires (5437f8e)
     - the 216 open nets above; shown on this run's databases as described there
   * - After the run: the final stage fails on any signal net with more than one pin and no wires (5a03197)
     - it stopped on this run's ECO database (216 nets) and went on with the database whose nets are all routed

Not run or not finished
-----------------------

- Synthesis, floorplan, grid, scan insertion and placement were not run again; their outputs came from run 14's build with the same input hashes.
- No whole ``make signoff`` has run at 5437f8e. The database with the 216 nets routed was judged by ``--only lvs,parasitics`` and ``--only slack`` alone; its DRC, electrical, IR and the other checks were not run.
- The ECO repairs hold before its reroute only; the hold misses above are on the new routes.
- DRC ran on 114 of 567 windows, as the sign-off command chooses for a die of this size.
