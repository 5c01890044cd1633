Run 10: detailed routing of run 9
=================================

Run 10 is ``make signoff FLOW_THREADS=12 ROUTE_THREADS=10 SIGNOFF_JOBS=12`` in run 9's checkout, started at commit e3b2221. The flow's stages up to global route were unchanged, so the run reused run 9's databases and started at detailed routing. The routing stages ran with jemalloc, and the ECO change of fa424b5 (route again after a DRT-1231 stop) was checked out while the router ran. The run was stopped after the router's first pass, for the reasons below, so the ECO, the final stage, the views and the sign-off command did not run.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - pin access
     - 353 unique instance patterns, 58,246 groups
     - 9 min
   * - track assignment
     - done
     - 44 s
   * - first pass (0th iteration)
     - 66,542 markers; 1,076,579 um of wire, 1,612,777 vias; peak 40.0 GB
     - 113 min

Markers after the first pass
----------------------------

Half of the markers are on M2 and a quarter on M3, mostly end-of-line keep-out, spacing and shorts. M7 carries 5,010 um of the 1,076,579 um of wire.

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   EOL                  0   3117      0    956      0    707      0     65      0     10      0      2
   Metal Spacing      125   1754      0   4938      0   1559      0    410      0     96      0     17
   Recheck             18   7935      0   6369      0   2141      0    420      0     66      0      2
   Short                0   5882    278   2390     59   1379     65    311     18    183      5      2
   eolKeepOut           0  16351      0   3344      0   3423      0    306      0     42      0      6

.. list-table::
   :header-rows: 1

   * - Layer
     - markers
     - share
   * - M2
     - 35,040
     - 52.7%
   * - M3
     - 17,997
     - 27.0%
   * - M4
     - 9,211
     - 13.8%
   * - M5 to M7, vias and M1
     - 4,294
     - 6.5%

The global routes gave the same picture: M2 and M3 held 41 and 43% of their resources and M7 0.9%. Global route was run again on run 9's tree database with the lower layers held back (adjustments 0.55 on M2, 0.45 on M3, 0.30 on M4 and 0.15 above, against 0.25 everywhere). It had no overflow and took 3 minutes:

.. list-table::
   :header-rows: 1

   * - Demand
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - wire
   * - run 9 (0.25)
     - 391,828
     - 601,215
     - 369,524
     - 211,047
     - 223,298
     - 8,381
     - 1,300,067 um
   * - held back
     - 247,967
     - 460,894
     - 437,675
     - 356,954
     - 297,385
     - 33,341
     - 1,324,686 um

These adjustments are in the flow from commit 24dcf2e. Whether they shorten detailed routing is decided only by the next routed run.

Why the run was stopped
-----------------------

The first pass alone took 113 minutes at ten threads and left 66,542 markers. The passes after it, the ECO and the sign-off could not finish in the session, and the run would have been lost with it. Two faults found meanwhile change the flow from synthesis, so a routed run 10 would not have been the one to sign off:

- The synthesized netlist has its buses split into single-bit ports (``\tl_data[0]`` and so on), because synthesis ran ``splitnets -ports``. OpenROAD keeps those names, so the final netlist would have had them too. Sign-off's gatesim, run before run 9, reported it: "the synth netlist lacks the RTL's ports tl_data, dl_data, cl_data, axi_awid, axi_awaddr and 14 more". From commit 489e504 synthesis keeps the buses, and the stitch, the chain check and the netlist simulations name the scan ports as bus bits. On that commit, placement (gen4 WNS -10.07 ps, as in run 9), the tree, stitching (the same chain lengths), ``check_floorplan`` and the scan shift simulation with its swapped-SI case behave as before.
- The clk_core tree's skew, the cause of most hold buffers (run 9), is being changed in ``flow/cts.tcl``.

Memory
------

With jemalloc the router's memory read between 5 and 33 GB at each tenth of the pass, where with glibc's allocator it rose steadily to 40.0 GB at 80% (run 9). The pass still reported a peak of 40.0 GB, so ten threads stay near the limit of the machine's 47 GB.

Not run
-------

The router's later passes, the ECO stage, the final stage, the views, ``signoff run --record`` and the own checks on the final layout.
