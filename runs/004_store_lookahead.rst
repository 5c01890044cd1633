Run 4: store placement looked up a cycle ahead
==============================================

Commit 5e6a1bc changes the store so that the placement of the next list entry is taken from registers loaded a cycle earlier. The registers are loaded from the ring of the entry at the head of the list manager's input, with any restart, clear, take or fill of that ring in the same cycle folded in. An entry whose ring has an entry written in that cycle waits one cycle, so the lookahead is never overtaken by a write of its own ring. In the same commit the free-line counts select among sums formed from early terms, the drain picks on registered readiness and decodes its request checks a cycle early, and both drain address sources are incremented before the select. The run is ``make place`` in the store worktree at four threads, with the flow of run 3.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3
     - Run 4
   * - synthesized cells
     - 77,925
     - 76,981 (20,126 flops, 808 clock gates)
   * - placed standard cells, taps aside
     - 85,628
     - 83,343 (78,279 LVT, 5,064 RVT, no SLVT)
   * - core
     - 248.40 um x 186.30 um
     - 248.40 um x 186.30 um
   * - utilization at the floorplan, after placement
     - 56.2%, 62%
     - 56.0%, 61%
   * - gen4 WNS, TNS
     - -136.8 ps, -29.7 ns
     - -87.4 ps, -6.3 ns
   * - failing gen4 endpoints
     - 597
     - 327
   * - gen3 WNS
     - 0 ps
     - 0 ps
   * - placement stage
     - 1,406 s
     - 1,621 s on 4 threads

The placed count for run 4 is every standard cell instance in the database except the tap cells. The same count on run 3's database gives 85,579, slightly below the figure in its record.

The shadow groups of run 3 are gone, and so are the free-line, drain pick and take groups. Every failing path now starts at the held entry's ring select in the list manager (named ``head_select`` in the netlist after the port it drives):

.. code-block:: text

   u_store.head_select[56]$_DFF_P_/QN  u_store.u_lists.held_data[0][189]$_DFF_P_/D  -87.36
   u_store.head_select[28]$_DFF_P_/QN  u_store.place_slot_less[19]$_DFF_P_/D        -50.47
   u_store.head_select[56]$_DFF_P_/QN  u_store.u_lists.free_count[16]$_SDFFE_PP0P_/D -30.73

The same flops now feed both the take decision and the store's lookahead, about forty loads per bit, so each path starts with two to four buffer levels. On the worst path the take decision is ready at about 600 ps and then passes four more buffer levels, about 400 ps, to the select of the 512-bit data mux of the first held entry. The move from the second entry or the link input had been written as two prioritized branches, so synthesis put ``take`` into the data select instead of a load enable.

The fix that followed is commit e52f520 (run 5). The held entry's registers load on an enable, and the data source is chosen by a flop, so synthesis gates the clock of the 512 data flops. The lookahead reads three kept copies of the head ring select. Clock trees, hold, routing and shift timing after placement were not run.
