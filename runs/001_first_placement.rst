Run 1: first placement of the full RTL
======================================

The RTL of commit 96830ee (``OPEN_LINES`` = 4) was taken through synthesis, floorplan, power grid, scan flop swap, global placement, repair_design and detailed placement, with the flow scripts as they stood before their first commit. Timing was read at the slow corner in gen4 and gen3 with placement parasitics, 5% derates, the 10% macro derate and the locked uncertainty.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized cells
     - 71,997 (18,713 flops, 869 clock gates)
   * - placed standard cells, taps aside
     - 81,213
   * - core
     - 245.16 um x 183.87 um
   * - utilization after repair
     - 61%
   * - gen4 WNS, TNS
     - -534.8 ps, -595.7 ns (3,434 failing endpoints)
   * - gen3 WNS
     - 0 ps

Almost every failing endpoint is in the store side or on the boundary into it. The worst groups were:

.. code-block:: text

   -534.8    128 u_store.u_completion.credits[][]  <- u_store.u_completion.credits[][]
   -512.5     29 u_store.u_drain context write data <- u_store.u_drain.d2_last[]
   -456.4     37 cl_data[]                          <- u_store.u_completion.credits[][]
   -322.0     10 free_lines[]                       <- u_arrival.u_open_lines.head[]
   -310.3     76 frame buffer write_data[]          <- u_arrival.u_open_lines.head[]
   -297.1     64 u_store.shadow_buffer[]            <- u_store.append_ring[]
   -248.2    640 ring_uncovered[]                   <- a high-fanout event flop
   -227.7      6 u_store.u_drain.last_pick[]        <- round-robin pick over 64 rings

The worst path is a chain of 28 OA211 gates, about 40 ps each, from the credit table through a linear search over the 64 rings. The drain's round-robin pick is a similar linear search. The paths from the open-line queue's head pointer run through its 4:1 output multiplexer and the store's ready into the frame-buffer write data, the list macro address and the free-line count in one cycle. The uncovered-line counts fan a registered event ring out to 64 update rows through ripple logic. The arrival side's own worst path was the registered stall, with about 1,500 loads, at -50 ps.

The fixes that followed are RTL changes: searches over the rings as trees or registered one-hot vectors, a register on each side of the arrival-to-store line interface, per-ring updates from a one-hot decode registered a cycle ahead, and duplicated stall flops. Hold, global routing and congestion were not run.
