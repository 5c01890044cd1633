Run 14: make signoff from an empty build, stopped in the ECO
============================================================

Run 14 is ``make signoff FLOW_THREADS=14 ROUTE_THREADS=10 SIGNOFF_JOBS=13`` in a clean checkout with an empty ``build/`` on a new machine, the first whole run of the denser power grid (080f855), the tree stage with clock port buffers and test enable buffer trees (8862e18, 2e6dd8e), the ECO that repairs every violating endpoint in gen4 and then runs in shift (b779d83, 93476d7) and the bound on ``scan_in`` (f900259). It started at 9897e12 and was restarted at 0cbf222 after synthesis, whose inputs are the same in both, so the synthesized netlist was kept. The checkout moved to bd58d38 before the ECO began, a change to ``flow/eco.tcl`` alone. The ECO's reroute was killed for memory at 10 threads and the stage was started again at 6 threads (``ROUTE_THREADS=6``), with a 24 GB swap file added to the machine while it ran. The run had not left the ECO when this record was written, so there is no final database, no GDS, no sign-off verdict and no own check on a routed layout from it.

.. figure:: routed_014.png

   Run 14 after detailed routing, before the ECO: line macros along the north edge, arrival logic (blue), store (green), write crossing and AXI writer (orange), registers (purple).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - synthesis
     - 87,070 cells, 27,772 flops, 821 clock gates, 20 macros, as in run 13
     - 114 s
   * - floorplan, grid, scan
     - die 270.00 x 202.50 um, core 261.36 x 196.02 um; the grid stage builds the denser M7 to M9 straps
     - 13 s, 160 s and 5 s
   * - placement
     - 62% utilization; gen4 setup -47.1 ps (TNS -0.08 ns), gen3 met
     - 2,036 s, 3.9 GB
   * - tree, stitching, repairs
     - 101,608 cells after the tree; gen4 setup -42.8 ps after the repair (495 endpoints, worst at an SRAM data input); 3,354 hold buffers in gen4, 2,128 in shift and 24 in gen3
     - 147 s for the tree, 349 s, 120 s and 168 s for the repairs
   * - global route
     - no overflow; M7 carries 4.8% of the routes; 107,493 cells; gen4 setup -87.1 ps (TNS -33.8 ns), hold -0.5 ps in gen4, -6.0 ps in gen3 and -13.3 ps in shift
     - 736 s, 5.1 GB
   * - detailed route
     - 36,822 markers after the first pass, then 4,588, 3,208, 88, 5, 5 and 0; 996,281 um of wire, 1,334,518 vias
     - 4,645 s, 45.2 GB peak
   * - ECO, gen4
     - extracted: setup -95.9 ps (TNS -37.5 ns), hold -5.5 ps; after the repair on placement estimates: setup and hold met, 265 new and 693 changed cells, 2,008 nets to route again; the reroute did not finish (below)
     - over 80 minutes at 6 threads when this was written

The tree stage's test enable buffer trees and port buffers took gen4 setup after the repair of the worst path from -85.0 ps in run 13 to -42.8 ps, and the endpoints that miss from 2,023 to 495. The cell count after global route, 107,493, is already past the 104,550 of run 13's final netlist, mostly from the test enable buffer trees.

ECO reroute
-----------

At 10 threads the reroute was killed by the kernel 20% into its first pass, at 49.0 GB. The full detailed route of the same layout peaked at 45.2 GB at 10 threads, so the reroute of 2,008 nets needs more memory than the route of all of them. Its memory rises by about 17 GB over each tenth of the first pass and falls back when a group of workers ends, almost the same at 6 threads as at 10 (25.7 GB against 26.6 GB at 10%). At 6 threads it reached 47.5 GB at its peaks and used up to 3.2 GB of the swap file.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 9134.
   [INFO DRT-0199]   Number of violations = 538.
       Completing 80% with 330 violations.
   [ERROR DRT-1231] Pin u_store.buffer_write_data\[34\]$_DFF_P_/SI does not have access point
   [ERROR DRT-1231] Pin u_arrival.u_open_lines.queue_data\[1\]\[1639\]$_DFF_P_/SI does not have access point
   eco gen4: wires of _027494_ removed for u_store.buffer_write_data\[34\]$_DFF_P_/SI
   eco gen4: wires of _020904_ removed for u_arrival.u_open_lines.queue_data\[1\]\[1639\]$_DFF_P_/SI

The first pass took 27 minutes and the second 29. DRT-1231 came in the third pass, on the scan inputs of two flops whose nets the ECO had not touched, when the router ripped them up to clear a marker. The command then ends without writing its routes back, so the ECO's retry, which takes the wires off those two nets and routes again, starts again from pin access and loses every pass before it. In run 13 the same error came twice before the first pass. The retry went 9,462 and 875 markers in its first two passes (about 55 minutes), and stopped again 80% into its third pass, this time at a D pin:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 9462.
   [INFO DRT-0199]   Number of violations = 875.
       Completing 80% with 668 violations.
   [ERROR DRT-1231] Pin u_arrival.u_open_lines.queue_data\[0\]\[2609\]$_DFF_P_/D does not have access point

Each time the error falls on a pin of an untouched net in the third pass, so it comes from the access points that the router keeps for cells it did not place again, not from the nets that the repair changed. Taking the wires off the named nets only moves the error to another pin, at the cost of a whole reroute each time. The third and last attempt was starting when this record was written.

Changes made during the run
---------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason and measurement
   * - ``make signoff`` runs the own checks beside the sign-off command (0cbf222)
     - they only read the final layout; run 13's took about 25 minutes after a sign-off command of about 75
   * - The ECO's reroute ends after 24 passes and writes the markers it left into ``eco_MODE.txt`` (bd58d38)
     - run 13's reroute held 1,047 markers through its last 59 of 64 passes, about 70 minutes
   * - The ECO runs at ``ECO_THREADS`` (6) (983f51a)
     - the kill at 10 threads above
   * - The ECO repairs each mode of ``ECO_MODES`` in turn and routes once, after the last mode; a later mode reads the routed database's SPEF less the nets that an earlier mode took the wires off (``flow/spef_drop.py``), so those keep their placement estimates
     - one extraction and one reroute instead of two of each, which at this run's pace saves about an hour. On this run's routed database at 3 threads, the gen4 repair gave the same result as the run's own (265 new and 693 changed cells, 2,008 nets) in 675 s; the shift session then started from hold -56.9 ps (TNS -0.94 ns) and ended with setup and hold met, 315 new and 870 changed cells and 1,887 nets, in 273 s. The database it wrote has 3,856 nets without wires, the union of the two lists. The reroute itself was not run
   * - Tree stage: a buffer beside every macro clock pin, a buffer halfway to a register hung more than 40 um from its clock buffer, and split gate copies of more than four registers as ICGx5 (d5f582c)
     - the tree stage run again from this run's placed database: no register or macro clock pin over 60 ps at TT (14 before, worst 138.2 ps at ``u_store.u_frame_buffer.g_slice[0].write_pending``, with a fresh global route); clk_core 569.1 ps and 113.3 ps at SS in gen4 (571.3 ps and 115.5 ps before, placement estimates); clk_host 361.5 ps and 30.8 ps (377.0 ps and 52.1 ps before); 29 more clock buffers. Not yet in a whole run

Not run or not finished
-----------------------

- The ECO in gen4 and shift, the final database, GDS, views, the sign-off command and the own checks on the final layout did not run to the end in this run. The figures in ``signoff/pending`` and the README are still those of run 13, except where a row names this run.
- The ECO's retry after DRT-1231 loses the work of every pass before the error, and in this run a second attempt met the error at another pin. Computing the access points of every pin again before the reroute (``pin_access``) has not been tried.
- The reroute's memory needs the swap file on a 48 GB machine, at 6 threads as at 10. The machine setting is not part of the project.
