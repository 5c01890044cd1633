Run 3: completion send and drain issue registered
=================================================

Commit 9dad836 registers the completion unit's send (the oldest record moves into front registers, and its ring's credit check is a register computed a cycle early) and the drain's five request checks, which now come from flops computed a cycle ahead. The completion link takes one cycle more. The run is ``make place`` in the main checkout, with the flow of run 2.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2
     - Run 3
   * - synthesized cells
     - 75,098
     - 77,925 (19,996 flops, 808 clock gates)
   * - placed standard cells, taps aside
     - 82,117
     - 85,628 (79,222 LVT, 6,406 RVT, no SLVT)
   * - core
     - 247.32 um x 185.49 um
     - 248.40 um x 186.30 um
   * - utilization at the floorplan, after placement
     - 56.0%, 61%
     - 56.2%, 62%
   * - gen4 WNS, TNS
     - -227.7 ps, -41.1 ns
     - -136.8 ps, -29.7 ns
   * - gen3 WNS
     - 0 ps
     - 0 ps
   * - placement stage
     - 1,273 s
     - 1,406 s, with a mutant run beside it

The cl_data group is gone from the worst paths. The worst now run from the store's registered line input to the per-ring shadow placement flags:

.. code-block:: text

   u_store.u_lists.g_next[15].line_in$_SDFF_PN0_/QN  u_store.shadow_buffer[38]$_SDFFE_PP0P_/D  -136.84
   u_store.u_lists.g_next[15].line_in$_SDFF_PN0_/QN  u_store.shadow_buffer[14]$_SDFFE_PP0P_/D  -135.92

The appended entry's ring, its end flag and its byte range decide the placement of every ring's shadow in the same cycle as the list write. Registering the append event one cycle earlier, as a one-hot, is the next change. The gen4 target at placement, about -50 ps, is still not met. The mutant run of commit 1ae4e6b on this RTL passed beside it, with three survivors. Clock trees, hold, routing and shift timing after placement were not run.
