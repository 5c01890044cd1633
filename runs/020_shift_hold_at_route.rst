Run 20: make signoff on 6a6f2c1, stopped after global route when the RTL changed
==================================================================================

Run 20 is ``make signoff FLOW_THREADS=12 ROUTE_THREADS=14 SIGNOFF_JOBS=13`` in a clean checkout of 6a6f2c1 with an empty ``build/``, started at 05:22 UTC on 2026-12-29. Its inputs through global route are those of run 19 (cd7a81b, the trunk rule after run 18's Rect Only markers), and every figure it gave there is run 19's. It was stopped on purpose at 07:50, a few minutes into detailed route, because the limit hold (e28ee4f) changes the RTL, so the run could no longer be the layout of the design. It has no detailed route, ECO, final database or sign-off verdict. Its stitched and routed databases were read for the own checks' item names (``runs/pending_items.rst``).

.. figure:: global_route_020.png

   Run 20 at global route: line macros along the north edge, arrival logic (blue), store (green), write crossing and AXI writer (orange), registers (purple).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 191 s
     - 95,924 cells
   * - placement
     - 1,086 s
     - gen4 -35.86 ps, TNS -3.29 ns; 65% utilization
   * - tree repairs
     -
     - hold buffers 4,221 in gen4, 1,400 in shift, 10 in gen3
   * - global route
     - 5,126 s
     - no overflow, 1,537,971 um, 119,459 cells; gen4 -135.75 ps (TNS -147.8 ns), hold -21.85 ps in gen4, -34.16 ps in gen3 and -87.22 ps in shift

Global route took 5,126 s against run 19's 2,425 s, because four other jobs shared the machine with it. The figures are the same to the last digit, as the thread count was the same.

Hold in shift
-------------

The worst hold path in shift at global route, at FF, runs from the APB bridge's request word to its copy in the core domain::

   Startpoint: u_apb_bridge.hold_write_data[18]$_DFF_P_ (clocked by scan_clk)
   Endpoint: request_write_data[18]$_DFF_P_ (clocked by scan_clk)
     105.34   clock network delay (propagated)
     253.10 v request_write_data[18]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
     327.33   clock network delay (propagated)
     -87.22   slack (VIOLATED)

In shift every tree is clocked by scan_clk, so the pclk to clk_core crossing is timed as a path of one clock. The pclk tree reaches the launching flop at 105.34 ps and the clk_core tree the capturing flop at 327.33 ps, and the path already holds eight hold buffers from the tree stage. The next worst are the other request words (``hold_address[4]`` -56.10 ps, ``hold_write_data[12]`` -55.83 ps) and the output ``scan_out[7]`` (-58.17 ps), the end of the pclk chain, whose output delay refers to the clk_core tree's arrival. Run 18 had -19.76 ps in shift. The only input that differs from run 18 is the trunk rule of cd7a81b, so the change comes from the clk_core tree's wires. The two runs' tree arrivals in shift were not compared.

The D pin of a scan flop is not captured in shift, because ``scan_en`` selects SI, so the crossing's paths to D pins need no hold in that mode. The flow repairs them with buffers all the same. The ECO's repair in shift met run 16's -23.8 ps. Whether it meets -87 ps on the new routes, and at what cost in cells, is open until a whole run reaches the ECO.

What was not done
-----------------

Detailed route, the ECO, the final stages, the views, the sign-off command and the own checks on a final layout were not run. The next whole run is on the RTL with the limit hold.
