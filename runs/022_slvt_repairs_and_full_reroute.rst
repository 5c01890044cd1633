Run 22: make signoff on 37f6950 from the tree stage's repairs
=============================================================

Run 22 is ``make signoff FLOW_THREADS=12 ROUTE_THREADS=14 SIGNOFF_JOBS=13`` in a clean checkout of 37f6950, started at 21:57 UTC on 2026-12-29. Its ``build/`` held run 21's stages from synthesis through stitching (989e91e). No input of those stages changed after 989e91e, and each stage runs again only when the content of an input changes, so the run began at the gen4 repair of the tree stage. Two flow changes are new in it:

- 5a33bde: the global-route stage ends its last incremental route with ``-allow_congestion``, reads the congestion report, and routes every net again with 30 iterations when that report lists any gcell or is missing. Such a full route still fails the stage on GRT-0116.
- 37f6950: the setup repairs of the tree stage, global route and the ECO may use SLVT cells. The ECO's swaps still fail the stage if SLVT cells exceed 28% of the cells.

A first start on 5a33bde alone (21:22) was stopped after 35 minutes, during its first global route, when the SLVT trial below came in.

.. figure:: global_route_022.png

   Run 22 at global route: line macros along the north edge, arrival logic (blue), store (green), write crossing and AXI writer (orange), registers (purple), clock mux (red).

SLVT in the repairs
-------------------

Run 21's tree-stage database of 989e91e was timed in gen4 on placement parasitics (``report_checks`` in a session of its own, 3 threads). It showed -82.81 ps (TNS -22.61 ns) at 861 endpoints, and 803 of them are clock gate enables. The worst path starts at ``u_store.head_select[139]`` and passes eight levels of logic. It then crosses the enable's buffer tree (253.9 ps on one wire) to ``_160407__part124/ENA``. That gate's 124 copies clock 721 flops: ``u_store.buffer_write_data`` (512), ``u_store.head_select`` (192) and the list manager's held entry (17). Their enable is the held entry's load, which waits for the late take. The gate of ``u_store.buffer_write_valid`` (``_160399``, 521 frame buffer flops) has the same kind of enable. Each gate's clock pin lies about 50 ps ahead of its flops, and its setup time is 39 ps.

50 passes of ``repair_timing -setup`` with the SLVT cells allowed took that database from -82.81 ps to -21.35 ps (TNS -0.37 ns, 41 endpoints). The repair made 356 resizes and used 349 SLVT cells (0.27% of 129,955 instances). The tree stage's own repair without them had stopped at -84.23 ps.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Run 22 (37f6950)
     - Run 21 (989e91e)
   * - synthesis to stitching
     - run 21's
     - 97,616 synthesized cells; placement -43.24 ps (TNS -0.55 ns)
     - the same
   * - gen4 repair after the tree
     - 1,049 s
     - setup -295.57 ps before, -33.21 ps after (225 endpoints, 371 resizes, 344 of them threshold voltage); 4,152 hold buffers
     - -84.23 ps after; 4,152 hold buffers
   * - shift and gen3 repairs
     - 239 s and 317 s
     - 1,739 and 12 hold buffers; gen3 setup met
     - 1,739 and 12
   * - first global route
     - 24 min
     - no overflow, 1,588,604 um
     - no overflow, 1,592,374 um
   * - repairs on its parasitics
     -
     - 507 slew buffers; setup -241.15 ps before, -116.91 ps after (868 resizes, 861 threshold voltage); 2,725 hold buffers (hold -68.38 ps before)
     - 562 slew buffers; -324.90 ps before, -211.38 ps after; 3,693 hold buffers
   * - full route after the hold buffers, and its repairs
     -
     - 319 slew buffers; setup -233.64 ps before, -106.46 ps after (824 resizes)
     - -180.26 ps after
   * - last route
     -
     - the incremental route's report listed 3 gcells over by one track, so every net was routed again; that route ended without GRT-0116
     - the incremental route stopped the stage on GRT-0116
   * - stage total
     - 5,731 s, 6.3 GB
     - 123,492 cells (2,001 SLVT, 1.6%); placed utilization 68.8%
     - not written

The last full route ended without the router's overflow error, but its congestion report (``congestion_final.rpt``) still lists three horizontal gcell edges over capacity by one track. They are at 117.4 to 119.1 um east and 100.9 to 101.5 um north, beside the clock mux. Every one of them carries ``clk_g3_buffered19329``. The router's total overflow after layer assignment, which decides GRT-0116, was zero.

Timing at the end of global route
---------------------------------

These figures come from the stage's report on the parasitics of the last full route. No repair follows that route.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Hold
   * - gen4
     - -154.00 ps (TNS -74.14 ns), worst ``ring_disable_ring[2]`` to ``u_store.shadow_room[58][8]``; then the same start to the enables of ``_160111`` (-142.66 ps)
     - -54.60 ps
   * - gen3
     - met
     - -55.37 ps
   * - shift
     - met
     - -80.16 ps

The hold buffers of the stage were chosen on placement parasitics, with the global route's SPEF read for the existing nets. The ECO repairs hold in gen4 and shift on the routed database's extracted parasitics.

Detailed route
--------------

Detailed route began at 00:07 UTC on 2026-12-30 at 14 threads, on the global route above. Pin access took about 14 minutes.

.. list-table::
   :header-rows: 1

   * - Pass
     - Run 22
     - Run 18 (e9439ac)
   * - first
     - 50,914 markers, 46 min
     - 54,266, 22 min
   * - second
     - 7,657 markers, 59 min
     - 9,517, 27 min
   * - third
     - running at this record (02:08)
     - 7,930, 18 min

The machine's memory was close to full through both passes: 43 to 45 GB of 47 GB used, and up to 3 GB of swap. Each pass took about twice as long as in run 18.

The run was stopped at 02:10, in the third pass, before any database of detailed route was written. Detailed route was started again at 03:48 UTC at 12 threads (``make route``, in a checkout of 1883ba4, whose later commits changed no flow input) on the same global route. Pin access took 9 minutes, and the first pass reached 60% of its work in 28 minutes, no faster than at 14 threads. It was stopped at 04:31, in the first pass, because c7f195f changed two assertions of the RTL and 10ac412 the synthesis script, so a layout of 37f6950's netlist could no longer be signed off for the present RTL (run 23).

What was not done
-----------------

Run 22 ended in detailed route. The ECO, the final database, the views, the sign-off command and the own checks on a final layout were not run, and no figure of a routed or final layout of this RTL is known.
