Run 8: completion link ready through the output register alone
==============================================================

Commit 772ffd3 follows run 7. The completion unit now chooses its messages against a one-entry skid register, and ``cl_ready`` only loads the output register (``cl_valid``, ``cl_data``) and moves the skid register into it. The credit counters, the record pointers and ``credit_owed`` therefore start from flops. The run is ``make place FLOW_THREADS=4`` in the store worktree, with the flow of run 7.

At the ports nothing moves while the link is free: a message chosen in one cycle still appears on ``cl_valid`` in the next, the order of credits and completions is unchanged, and the link carries one message per cycle. While ``cl_ready`` is low the unit chooses one more message, which waits in the skid register. A ring's idle marker now waits until neither register holds a message of that ring, so the ring is marked idle at the earliest one cycle after its last message is transferred, not in that cycle. The interface sets no cycle count for either.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 7
     - Run 8
   * - synthesized cells
     - 87,223 (27,745 flops, 820 clock gates)
     - 87,217 (27,792 flops, 821 clock gates)
   * - placed standard cells, taps aside
     - 93,761
     - 93,903
   * - core
     - 261.36 um x 196.02 um
     - 261.36 um x 196.02 um
   * - utilization at the floorplan, after placement
     - 56.0%, 62%
     - 56.0%, 62%
   * - gen4 WNS, TNS
     - -57.8 ps, -0.29 ns
     - -6.8 ps, -0.01 ns
   * - gen3 WNS
     - 0 ps
     - 0 ps
   * - placement stage
     - 2,149 s on 4 threads
     - 2,281 s on 4 threads

The skid register and its flags add 47 flops after synthesis. No path from ``cl_ready`` is left among the ten worst clk_g4 paths, whose tenth has 18.7 ps of slack. The worst paths are now inside the drain:

.. code-block:: text

   u_store.u_drain.d2_last[1]$_DFF_P_/QN                  u_store.u_drain.request_uses_descriptor$_DFF_P_/D  -6.80
   u_store.u_drain.g_context[0].u_ram.u_macro/rdata_out[1] u_store.u_drain.d2_address_low_next[31]$_DFF_P_/D  -2.95
   u_store.u_drain.g_context[0].u_ram.u_macro/rdata_out[1] u_store.u_drain.d2_address_wrap$_DFF_P_/D           1.95
   u_store.fill_index[2]$_DFF_P_/QN                        u_store.u_drain.request_checks[4]$_DFF_P_/D         2.07

The bench (lock, design, bench) and the mutant runs pass on this RTL, with no surviving mutant in the completion unit. The exact slack of the ``cl_ready`` paths was not read out, and the port check, clock trees, hold and routing were not run.
