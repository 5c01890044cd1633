Run 27: the flow from an empty build on a slower machine, through detailed route
===============================================================================

Run 27 is ``make signoff FLOW_THREADS=12 ROUTE_THREADS=14 SIGNOFF_JOBS=13`` in a clean checkout of b843503, started at 15:33 UTC on 2026-12-31 from an empty build folder on a new machine (15 cores, 47 GB, two 16 GB swap files added by hand, outside the project). Runs 25 and 26's build folder was not on this machine, so every stage ran again. The run did not reach its verdict in the session: this record covers the stages that finished. The run was stopped in the ECO stage, and the build folder holds every stage before it.

.. figure:: routed_027.png

   Run 27's routed layout: line macros along the north edge, arrival logic (blue), store (green) around the line list's two macros in the south, write crossing and AXI writer (orange), registers (purple), clock mux (red).

The RTL and constraints are those of a6b3a7d, as in runs 25 and 26. Four flow changes reach this run:

- b843503, tree: ``flow/cts.tcl``'s trunk rule keeps twice the spacing and no longer draws M6 and M7 at twice the minimum width (64 nm), which the deck forbids (M6.W.3, M7.W.3: run 25's 7 markers, all on trunk wires). The route stage's wires are now at the minimum width as well.
- b58a76a and a2fe08a, ECO (after run 26): the ECO's global route keeps the route stage's guides for every signal net that the repairs left with its wires, and a clock source gets its load buffer only when it clocks a register.
- f5bbc82, ECO, committed while this run was in detailed route and checked out in its worktree before the ECO stage: leaf clock drivers over 60 ps of slew at SS are split at a macro or sized up (see below).

Stages
------

Each stage took 1.7 to 2.3 times run 25's time on this machine. The CI rehearsal of b843503 (2,175 s) ran beside synthesis, placement and the tree.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Run 27
   * - synthesis, floorplan, grid, scan
     - 245 s, 24 s, 230 s, 11 s
     - 97,322 cells, 28,937 flops, 891 clock gates; 58.8% utilization at the floorplan
   * - placement
     - 1,232 s (run 25: 616 s)
     - gen4 -68.13 ps (TNS -1.26 ns) on ideal clocks, as in run 25
   * - tree, stitching
     - 268 s and 12 s
     - chains of 4,600 to 4,614 flops in clk_core, 1,170 in clk_host, 85 in pclk, as in run 25
   * - tree stage's repairs
     - 768 s, 168 s, 269 s
     - 4,290, 1,786 and 12 hold buffers, as in run 25
   * - global route
     - 4,444 s (run 25: 2,564 s), 5.3 GB
     - incremental route accepted with 3 gcell edges over by one track (run 25: 2); 1,583,292 um; gen4 -83.64 ps (TNS -15.59 ns), hold -52.04 ps in gen4 and gen3 and -57.72 ps in shift on estimates (run 25: -67.46 ps, TNS -22.21 ns; -28.15 and -63.56 ps). The trunk's narrower wires are the only change of input before this stage, so the routes and repairs part from run 25's here
   * - detailed route (14 threads)
     - 9,995 s (run 25: 4,934 s), 49.0 GB peak (the router's own figure 47.8 GB)
     - pin access 7 min; markers after each pass 51,357 (44 min), 7,193 (54 min), 5,951 (36 min), 129 (22 min), 8 and 0 (run 25: 50,209, 7,175, 5,911, 191, 1, 1 and 0); 1,275,032 um of wire, 1,628,835 vias; no antenna violations. The trunk is drawn at the minimum width; the deck's check (sign-off drc) has not run on this layout
   * - fillers
     - 10 s
     - then the ECO stage began

The clk_core tree's insertion
-----------------------------

The clock check has failed on clk_core's insertion at SS in every run since the tree was built (run 26: 488.9 ps against 380 ps). Sessions on this run's databases show where it goes. On the global route's parasitics at SS in gen4 the latest launch edge reaches ``u_store.fill_size[6]`` at 500.2 ps:

.. list-table::
   :header-rows: 1

   * - Stage
     - Arrival at its output, ps
   * - ``clk_g4`` pin and its pin buffer (BUFx12)
     - 29.4
   * - the clock mux: its ICGx4, OR2x6 and test mux (AO22x2), SLVT
     - 177.3 (100.3 in the ICG alone)
   * - trunk root (BUFx24) and quadrant buffer (BUFx24, 16 taps over 110 um)
     - 299.5
   * - tap buffer (BUFx10)
     - 411.0
   * - the builder's buffer (BUFx12) and the leaf clock gate (ICGx3)
     - 499.6

The mux takes 177 ps of the 380 ps target before the trunk begins. Wider trunk wires would gain little: the trunk's guides lie mostly on M4 and M5 (1,915 and 2,797 um, against 696 um on M6 and 13 um on M7), and a session that cut the resistance of M4 to M7 to 15% of the kit's figures, as if the trunk ran on 160 nm wires, moved the latest tap input from 354.7 to 328.3 ps. The target needs fewer levels below the mux or a faster mux, which is a change of the tree stage and a full run.

Leaf clock nets around macros
-----------------------------

In this run's global route the latest arrival, 598.7 ps, is at ``u_store.slot_size[1169]``. Its clock gate, the ICGx1 copy ``_159107__part2``, drives ``slot_size[1164]`` and ``slot_size[1169]``, 19 um apart but on either side of the line list's second macro (``u_store.u_lists.g_bank[1]``, 143.2 to 151.5 um in x). The net's 115 guide boxes go around the macro, from y = 51 um down to the die's south edge and back: 366 ps of slew at SS. The copy ``_158960__part2`` of three registers around the same macro had 122 boxes and 240 ps. Fifteen more leaf nets of two to eight registers, 22 to 38 um across on ICGx1 to ICGx3, had 70 to 110 ps. cts.tcl groups the registers of a split gate by distance alone and sizes each copy by its register count.

Run 26's clocks failure (slew at TT over 60 ps at 18 ``slot_size`` registers, worst 158.6 ps at ``slot_size[706]``, behind the ICGx2 ``_159121__part2``) is this case. f5bbc82 adds ``flow/eco_clock_leaves.tcl`` to the ECO: a leaf clock driver whose worst slew at SS is over 60 ps is split at a macro that its pins' box overlaps (the loads beyond the macro's middle move to a copy of the driver at their centre, sharing its clock, enable and test enable), and then sized up one step at a time while it is still over. In a session on this run's global route database with that stage's parasitics, 37 drivers were over 60 ps; 24 were split and 13 sized up (14 steps, ``_159121__part2`` from ICGx2 to ICGx4), and none stayed over. The copies' registers see their clock gen4 edge (``clk_g4``) after the constraints are read again.

The ECO stage began at 20:43 with f5bbc82's scripts. On the parasitics extracted from the route stage's wires, gen4 setup was -136.64 ps (TNS -67.28 ns) and hold -41.93 ps before any repair (run 25: -120.78 ps, TNS -54.95 ns, and -20.83 ps). The load buffers went on ``clk_g4`` and ``clk_g3`` (10 loads each, 125.7 and 125.1 um from their pin buffers), and ``scan_clk`` (no register among its 3 loads) was kept, as a2fe08a intends. The leaf step found 37 leaf drivers over 60 ps at SS on the routed wires: worst ``_159107__part2`` at 344.6 ps and ``_158960__part2`` at 216.9 ps, the two nets around the line list's macro, and ``_159121__part2`` (``slot_size[706]``) at 77.1 ps. It split 23 of them at a macro (22 clock gate copies and one leaf buffer) and sized 14 up in 15 steps, and none stayed over 60 ps on the new nets' placement estimates.

After the leaf step and repair_design, the setup repair began at -107.08 ps over 2,414 endpoints. The run was stopped at 21:14, 31 minutes into the gen4 session and before its setup repair ended, so that the session's work could be recorded; the ECO stage runs again from its start in the next ``make signoff`` on this build folder.

Not done in this session
------------------------

- The ECO's repairs, its second route, the swaps, the final stage, the views, the sign-off command and the own checks. The last layout that reached a verdict is run 26's (c0fc8d6, ``SIGNOFF FAIL``).
- At this machine's speed the ECO with its second detailed route, the views and the sign-off command would take about 7 to 8 hours more (run 26's times for them, about 3 h 50 min, at twice the time), more than one session. On a machine of run 25's speed they take about 4 hours.
