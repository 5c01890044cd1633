Run 5: list input load enable and head-select copies
====================================================

Commit e52f520 follows run 4. The first held entry of the list manager's input now loads on an enable, with its source (the second entry or the link input) chosen by a flop, and the store's placement lookahead reads three kept copies of the head ring select. The run is ``make place`` in the store worktree at four threads, with the flow of run 3.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 4
     - Run 5
   * - synthesized cells
     - 76,981
     - 77,478 (20,254 flops, 808 clock gates)
   * - placed standard cells, taps aside
     - 83,343
     - 83,755 (78,718 LVT, 5,037 RVT, no SLVT)
   * - core
     - 248.40 um x 186.30 um
     - 248.40 um x 186.30 um
   * - utilization at the floorplan, after placement
     - 56.0%, 61%
     - 56.0%, 61%
   * - gen4 WNS, TNS
     - -87.4 ps, -6.3 ns
     - -46.6 ps, -2.2 ns
   * - gen3 WNS
     - 0 ps
     - 0 ps
   * - placement stage
     - 1,621 s
     - 1,676 s on 4 threads

The 512-bit data path is gone from the report, and the gen4 target at placement, about -50 ps, is met. The worst paths are now:

.. code-block:: text

   u_store.head_select[148]$_DFF_P_/QN  u_store.u_lists.g_bank[1].u_ram.u_macro/ce_in       -46.58
   cl_ready (input)                     u_store.u_completion.credits[1][7]$_SDFFCE_PN0P_/D  -43.46
   u_store.head_select[148]$_DFF_P_/QN  u_store.u_lists.push_pending[1]$_SDFF_PN0_/D        -43.07
   u_store.head_select[148]$_DFF_P_/QN  _130016_/ENA (ICGx1_ASAP7_75t_L)                      -33.99

The flop count rose by 128, not by the 192 copy flops, because synthesis merged the held entry's own ring select into the third kept copy. The take decision therefore still starts from a flop that also carries the lookahead's loads, and it reaches the list macro enables and the spare-line logic about 45 ps late. Keeping the held entry's own select apart from the copies is the next change. The second group runs from ``cl_ready`` through the completion unit's send decision into the 64 credit counters. That is more than the enable of the output register that the specification allows a ready input, and it needs its own register stage.

Clock trees, hold, routing and shift timing after placement were not run, and no placement run was made with the held entry's select kept apart.
