Run 7: placement of the port back-pressure and the store lookahead together
==========================================================================

Commit 398eeb6 joins the arrival pipeline's port back-pressure (review row T2, an 18-entry line queue) with the store changes of runs 4 and 5. The run is ``make place FLOW_DIR=build/flow_main FLOW_THREADS=4`` on that RTL with the flow of commit 90c5e7a, which changes nothing up to placement but the clock mux cell sizes of run 6.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 5 (store alone)
     - Run 7
   * - synthesized cells
     - 77,478
     - 87,223 (27,745 flops, 820 clock gates)
   * - placed standard cells, taps aside
     - 83,755
     - 93,761 (88,360 LVT, 5,401 RVT, no SLVT)
   * - core
     - 248.40 um x 186.30 um
     - 261.36 um x 196.02 um (die 270.00 um x 202.50 um)
   * - utilization at the floorplan, after placement
     - 56.0%, 61%
     - 56.0%, 62%
   * - gen4 WNS, TNS
     - -46.6 ps, -2.2 ns
     - -57.8 ps, -0.29 ns
   * - gen3 WNS
     - 0 ps
     - 0 ps
   * - placement stage
     - 1,676 s on 4 threads
     - 2,149 s on 4 threads

The line queue adds about 7,500 flops, and the floorplan stage grows the core to keep 56% at the start. Every path worse than -15 ps now starts at the completion link's ``cl_ready`` input:

.. code-block:: text

   cl_ready (input)                          u_store.u_completion.credits[..]  -57.75
   cl_ready (input)                          ...                               -45.13
   cl_ready (input)                          ...                               -39.39
   u_store.head_select[176]$_DFF_P_/QN      ...                               -14.50

``cl_ready`` passes through the completion unit's send decision into its 64 credit counters, which is more than the enable of the output register that the timing budgets allow a ready input. The internal paths of the store, the gen4 target's concern in runs 3 to 5, are within -15 ps. ``make stitch FLOW_DIR=build/flow_main`` then stitched the 27,716 scan flops in 66 s: 4,419 to 4,439 flops in each clk_core chain, 1,096 in clk_host and 85 in pclk. ``scripts/scan_shift.py`` shifted a pattern through all eight chains intact (4,639 shift cycles, 4 minutes), and failed chains 0 and 1 with two SI connections swapped. ``scripts/check_floorplan.py`` passes on the placed database, and ``signoff run --early`` passes lock, placement, exceptions, constrained and sdc on it. Clock trees, hold and routing were not run on this RTL.
