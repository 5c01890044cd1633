Run 21: trial of 989e91e through global route, stopped by overflow after the hold buffers
=========================================================================================

Run 21 is ``make grt FLOW_THREADS=12`` in a checkout of 989e91e with an empty ``build/``, started at 15:27 UTC on 2026-12-29. 989e91e is the first commit with every RTL change since run 20: the limit hold with its own copy of the fill's ring, the flush handshake's reset mend and the completion unit's credit counts. Placement matched the CI run of 9fd3a2a (11 threads, the same RTL) to the last digit. The stage of global route failed after 4,833 s: the route after the hold buffers left five gcells over capacity by one track, and the final incremental route stopped on them (GRT-0116). No database was written, so there is no detailed route, ECO, final layout or sign-off.

.. figure:: tree_021.png

   Run 21 after the clock tree: line macros along the north edge, arrival logic (blue), store (green), write crossing and AXI writer (orange), registers (purple), clock mux (red).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Run 21 (989e91e)
     - Run 20 (6a6f2c1)
   * - synthesis
     - 200 s
     - 97,616 cells
     - 95,924 cells
   * - placement
     - 1,175 s
     - gen4 -43.24 ps, TNS -0.55 ns, 65% utilization
     - gen4 -35.86 ps, TNS -3.29 ns, 65%
   * - tree repairs
     - 1,640 s
     - gen4 -84.23 ps after the repair (867 endpoints), hold buffers 4,152 in gen4, 1,739 in shift, 12 in gen3
     - gen4 -49.0 ps, hold buffers 4,221, 1,400 and 10
   * - first global route
     - 1,408 s
     - no overflow, 1,592,374 um, 121,921 nets
     - no overflow, 1,537,971 um
   * - repairs on its parasitics
     -
     - 562 slew buffers, gen4 -324.90 ps before and -211.38 ps after the setup repair, 3,693 hold buffers (hold -96.25 ps before, at ``u_store.buffer_write_data[138]/SI``)
     - gen4 -135.75 ps (TNS -147.8 ns) at the end of the stage
   * - route after the hold buffers
     -
     - 5 gcells over by one track (``congestion_repaired.rpt``), gen4 -180.26 ps after the last setup repair (3,616 endpoints), 124,417 cells
     - no overflow, 119,459 cells

Overflow at the clock mux
-------------------------

Every one of the five gcells lies between 115.7 and 119.7 um east and 100.3 and 101.5 um north, which is where the clock mux is placed, in the middle of the core between the arrival unit and the store. Each is a horizontal overflow of one track::

   srcs: net:_027103_ net:_031316_ net:clk_g3_buffered19329 net:u_arrival.u_open_lines.bank_ring\[6\]
         net:net12882 net:net11013 net:_091441__part29 net:_091459__part27 net:clock_trunk_root_net
   comment: capacity:10 usage:11 overflow:1

The nets there are the clk_g4 and clk_g3 root buffers, the gated clk_g4 (``u_clock_mux.g4_gated``), the trunk's root net and the open-line bank rings that run from the arrival unit to the store. A clk_g4 or clk_g3 root buffer's net passes all five gcells and the trunk's root net four of them, and the trunk's rule doubles the spacing of its nets on M4 to M7. A window of 7.5 um by 4.5 um around the spot holds 149 cells of the tree-stage database, among them the clock mux's two clock gates, its OR and test mux and 18 of its asynchronous-reset control flops, so the mux's own cells and the clock nets that leave them crowd one row band. The first route had no overflow. The 3,693 hold buffers and their legalization added the demand that the second route could not place. Run 20's route after its hold buffers had none, with 1,692 fewer synthesized cells and 54,403 um less wire in its first route.

Trial with the mux group spread
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree stage places the clock mux's clk_core path and control flops as one group 6 um wide just west of the trunk's root. A trial on branch ``mux-spread`` (not merged) set the group's width to 12 um and ran the stages from the tree onwards again on run 21's placement. Tree, stitching and the checks that CI runs on the stitched database behaved as on 9fd3a2a (chains open on 114,133 cells, scan shift of 8 chains in 4,822 cycles, both bad inputs failing).

.. list-table::
   :header-rows: 1

   * - Stage
     - Group 6 um (run 21)
     - Group 12 um (trial)
   * - after the tree's repair
     - -84.23 ps, 4,152 hold buffers in gen4
     - -83.56 ps, 4,162
   * - first global route
     - no overflow after 19 extra iterations, 1,592,374 um
     - no overflow after 15, 1,577,288 um
   * - after its setup repair
     - -211.38 ps
     - -166.01 ps
   * - hold repair
     - 3,693 buffers, met
     - 595 buffers, stopped at -46.08 ps (``u_store.u_lists.g_bank[0]`` macro ``addr_in[2]``)
   * - route after the hold buffers
     - 5 gcells over by one track
     - 4 gcells over by one track

The four gcells of the trial lie in the same band (114.6 to 118.6 um east, 100.9 to 101.5 um north), and each holds the clk_g3 root buffer's net and ``u_arrival.u_open_lines.bank_ring[6]``. Spreading the mux's cells did not clear the band, so its demand comes from the nets that cross it horizontally rather than from the pins of the group alone. The trial's stage was stopped during its last repairs, before the final route.

Setup
-----

The worst setup endpoints after the stage's repairs are the enables of the clock gates that the tree splits per leaf, among them ``_160399__part14/ENA``, the gate of ``u_store.buffer_write_valid``. The same kind of endpoint was the worst after the tree's repair (``_160407__part124/ENA``, -84.23 ps). A gate's enable is checked against the gate's own clock pin, which lies earlier on the tree than the flops that it feeds, so these paths lose the tree's depth below the gate. The limit hold's wait counter (``u_arrival.u_limit_hold.wait_count[9]``) was the worst endpoint midway through the first setup repair and was repaired.

Four-state reset on the synthesis netlist
-----------------------------------------

``scripts/xcheck.sh --netlist`` runs the reset check's testbench on a gate netlist with every flop, latch and macro word starting unknown.

.. list-table::
   :header-rows: 1

   * - Synthesis netlist of
     - Result
   * - d2642e4 (the RTL of 1e0c169)
     - FAIL, ``axi_bready`` unknown from 25.27 ns, ``cl_valid`` from 29.0 ns, 60 s
   * - e5d2adc (flush handshake mended)
     - FAIL, ``cl_valid`` unknown from 33.0 ns (credit counts)
   * - d9a4ab3
     - PASS, 0 errors to 1,523.5 ns, 36 s

What was not done
-----------------

Detailed route, the ECO, the final stages, the views, the sign-off command and the own checks on a final layout were not run. The overflow at the clock mux and setup at the clock gates' enables need their own changes, judged at global route, before the whole run of this RTL.
