Run 6: first pass beyond placement
==================================

Run 6 takes the RTL of commit 90e4e52 (run 3's RTL with the clock mux's cells upsized) through the new stages: scan stitching, clock trees, the repairs after the tree and routing. It is ``make final FLOW_THREADS=8`` with the flow of commits 90e4e52 to 90c5e7a, restarted from the stage that changed after each fault below. The repairs did not finish in the session, so the routing figures come from routing the unrepaired tree with the stage scripts by hand.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - synthesis, floorplan
     - 77,925 cells, core 248.40 um x 186.30 um at 56.2%
     - 191 s
   * - placement
     - 85,579 cells, 62%, gen4 WNS -113.8 ps, TNS -26.0 ns, gen3 met
     - 1,491 s
   * - scan stitching
     - 19,967 flops on 8 chains: 3,127 to 3,148 in each clk_core chain, 1,096 in clk_host, 85 in pclk
     - 43 s
   * - clock trees
     - 158 delay buffers; clk_core insertion 723 ps and skew 184 ps at SS (``check_clocks``)
     - 103 s
   * - gen4 repairs
     - setup -156.4 to -42.3 ps in 150 passes; 11,375 hold endpoints, 6,018 hold buffers, 105,397 cells
     - 2,534 s
   * - shift repairs
     - stopped: gated registers untimed with ``scan_en`` held at 1
     -
   * - global route, unrepaired tree
     - no overflow, 22.9% of the resources, 939,043 um
     - 106 s
   * - detailed route, unrepaired tree
     - first iteration 80% done with 25,340 markers after 54 minutes at 8 threads, 31 GB; stopped at the session's end
     - over 3,240 s

What failed and what changed
----------------------------

The first tree, built with the gen4 constraints, traced clk_g4 from its port through the mux and balanced the mux's own control flops against the whole clk_core tree: 164 delay buffers put ``u_clock_mux.g4_enable`` at 792 ps. The tree is now built from ``constraints/tree.sdc``, which creates one clock on each test mux output, so the control flops stay on the unbuffered source nets.

Taking the macro clock pins off before the tree and joining them to the nearest register leaf afterwards left the north line macros 100 to 140 um from any leaf, and their clock arrived at 893 to 981 ps against about 600 ps at the registers. The macros are now sinks of the tree. ``check_clocks`` then measures the latest of the 18,815 clk_core sinks at 723 ps at SS, a register, with the mux output reached at 168 ps and seven delay buffers (206 ps) ahead of the register branch.

``repair_timing -setup -repair_tns 100`` made no pass in 25 minutes. Repairing the worst path only, at about 6 s a pass, reached -42.3 ps in 150 passes; the setup stage is now bounded that way. With a hold margin of 15 ps over the SDC's 10 ps uncertainty, 19,652 endpoints missed hold at FF, most of them the direct QN to SI hops of the chains. At 5 ps, 11,375 missed, and the kit's delay cells were freed for the repair. It still added 6,018 buffers (+3.2% area), which takes the design past 100,000 cells. Ordering each chain along the leaves of the finished tree, so that neighbours share a clock net, is the next change.

.. code-block:: text

   [INFO RSZ-0046] Found 11375 endpoints with hold violations.
       final |       0 |    6018 |            0 |    +3.2% | -509.065 | -18845.045 | u_store.u_completion.error_pending[54]$_SDFFE_PN0P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The -509 ps left is the path from ``scan_in`` to the first flop of a chain in gen4, where scan_clk reaches no register and its port delay stays at the ideal edge.

In the shift session OpenSTA passed no edge through the ICGs, whose SE is held at 1, so the outputs behind them were unconstrained and the stage stopped. The flow's shift sessions now lift the constant on ``scan_en``. The global router's pin access step ran more than 15 minutes at four threads and was dropped, since the detailed router repeats it.

Not run in this pass: hold repair in shift and gen3, the repairs after global routing, the ECO stage, the sign-off command on a final database, IR drop, DRC and LVS.
