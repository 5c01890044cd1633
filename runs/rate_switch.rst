Rate switch on the final netlist
================================

The requirements ask for the rate switch on the routed netlist: Gen4 to Gen3 and back with the transport link idle and host writes still in flight, no beat lost or duplicated, and in a zero-delay simulation no clk_core pulse shorter than half a Gen4 period (0.5 ns). Two benches give the result, each on the RTL (frozen since 9c27a9b) and on run 16's final netlist (``build/flow/final/murrelet_rse.v`` of run 16, made from 273ae2c, with the clock mux as routed: ``ICGx4``, ``OR2x6`` and ``AO22x2`` in LVT).

- The pulse bench, ``tb/rse_rate_pulse_tb.sv``, run by ``scripts/rate_pulse.py`` in Icarus with every cell at zero delay. It sends 24 whole frames of 256 bytes on ring 0, eight at each rate, switches Gen4 to Gen3 after the first eight and back after the next eight, each time with the link idle and the AXI slave holding writes unanswered, and checks every host byte once written and equal to the frame sent. It measures every clk_core pulse at the mux output, and runs twice, with clk_g3 offset by 0.311 and 0.711 ns from clk_g4.
- The bench's rate case, ``tests/cases/rate.txt`` in ``tb/murrelet_rse_tb.sv``, with four switches (Gen4 to Gen3 to Gen4 to Gen3 to Gen4) and traffic on three rings, in Verilator under the sign-off command: ``bench`` on the RTL and ``gatesim`` on the synthesized and final netlists from three random starts and from all ones. The case as it stood at run 16 switched with no AXI write open. From 12a86b4 it switches with writes open, and that version has run on the RTL alone (see Bench rate case).

The benches printed neither the beats sent and written at each switch nor the time from ``rate_sel`` to ``rate_ack``, so both now report them (commits 1017e0e and 0b9dc19). The added lines only record and print, and change no stimulus, check or timing.

Pulse bench
-----------

``python3 scripts/rate_pulse.py`` (RTL) and ``python3 scripts/rate_pulse.py --netlist build/flow/final/murrelet_rse.v`` on run 16's final netlist, at commit 0b9dc19. Both pass, and the RTL and the netlist give the same figures to the picosecond.

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL
     - Final netlist (run 16)
   * - transport beats sent
     - 408 (24 packets of 17 beats)
     - 408
   * - W beats written, host bytes
     - 192 beats (96 writes), 6,144 of 6,144 bytes, each once
     - same
   * - Gen4 to Gen3: beats sent, W beats written, in flight
     - 136, 30; 17 AXI writes unanswered, 6 of 8 frames not completed
     - same
   * - Gen3 to Gen4: beats sent, W beats written, in flight
     - 272, 110; 9 AXI writes unanswered, 4 of 16 frames not completed
     - same
   * - ``rate_sel`` to ``rate_ack``, clk_g3 at 0.311 ns
     - 12.300 ns to Gen3, 10.489 ns to Gen4
     - same
   * - ``rate_sel`` to ``rate_ack``, clk_g3 at 0.711 ns
     - 12.700 ns to Gen3, 11.799 ns to Gen4
     - same
   * - shortest clk_core pulse, whole run
     - 0.500 ns high, 0.500 ns low
     - same
   * - shortest clk_core pulse from ``rate_sel`` to 10 ns after the links moved, each switch
     - 0.500 ns high, 0.500 ns low
     - same
   * - clk_core edges, Gen3 high pulses, unknown values
     - 2,632 and 148 (0.311 ns), 2,628 and 149 (0.711 ns), none unknown
     - same

.. code-block:: text

   rate_pulse: netlist /var/cache/murrelet/run16_build/flow/final/murrelet_rse.v, clock net clk_core
   rate_pulse: clk_g3 offset 0.311 ns: switch to Gen3 with 6 of 8 completions outstanding, 17 AXI writes unanswered
   rate_pulse: clk_g3 offset 0.311 ns: at the switch 136 beats sent, 30 W beats written
   rate_pulse: clk_g3 offset 0.311 ns: rate_ack followed rate_sel to 1 after 12.300 ns
   rate_pulse: clk_g3 offset 0.311 ns: from rate_sel to 10 ns after the links moved, shortest high 0.500 ns, shortest low 0.500 ns
   rate_pulse: clk_g3 offset 0.311 ns: switch to Gen4 with 4 of 16 completions outstanding, 9 AXI writes unanswered
   rate_pulse: clk_g3 offset 0.311 ns: at the switch 272 beats sent, 110 W beats written
   rate_pulse: clk_g3 offset 0.311 ns: rate_ack followed rate_sel to 0 after 10.489 ns
   rate_pulse: clk_g3 offset 0.311 ns: from rate_sel to 10 ns after the links moved, shortest high 0.500 ns, shortest low 0.500 ns
   rate_pulse: clk_g3 offset 0.311 ns: beats sent 408, W beats written 192, host bytes written 6144 of 6144
   rate_pulse: clk_g3 offset 0.311 ns: 2632 edges, shortest high 0.500 ns at 106.000 ns, shortest low 0.500 ns at 106.500 ns, 148 Gen3 pulses, 2 switches
   rate_pulse: PASS no clk_core pulse shorter than 0.5 ns in 2 runs

The shortest pulses are the ordinary half periods of clk_g4. clk_core stays low for a few periods during each switch, and its first pulse after it is a whole high phase of the new clock. The netlist run takes 90 s.

``make signoff`` now runs the check on the final netlist too (``rate_pulse_final`` in ``scripts/signoff.sh``), and its bad input on the netlist path beside the RTL one. ``--rewire tests/cases/bad_netlist_mux.txt`` connects the ENA pin of the g3 gate (``u_clock_mux.u_gate_g3.u_icg``) to ``rate_sel``, so the gate opens without waiting for the g4 gate to shut. On run 16's netlist it fails as it must:

.. code-block:: text

   rate_pulse: u_clock_mux.u_gate_g3.u_icg/ENA moved from u_clock_mux.g3_enable to rate_sel
   rate_pulse: short low pulse of 0.311 ns ending at 735.311 ns
   rate_pulse: short low pulse of 0.189 ns ending at 736.500 ns
   rate_pulse: FAIL clk_g3 offset 0.311 ns: low pulse of 0.189 ns, shorter than 0.5 ns

The RTL's bad input, ``--mux tests/cases/bad_clock_mux.sv``, still fails on the 0.311 ns run with a 0.189 ns low pulse at 1,034.5 ns.

Bench rate case
---------------

Run 16's sign-off ran the rate case on its final netlist in ``gatesim`` and passed from every start (``build/signoff/murrelet_rse/gatesim/final/run.test=rate.*.log`` of run 16): four switches, 158 completions and 939 host beats checked against the model, ``BENCH PASS``. With the report lines, ``signoff run signoff/murrelet_rse.toml --only bench,gatesim -j 2`` at 0b9dc19, on run 16's synthesized and final netlists, gave these figures on the RTL and on the final netlist from every start (the synthesized netlist from its second random start switched 10 ns later each time, with the same figures):

.. list-table::
   :header-rows: 1

   * - Switch
     - Beats sent
     - Host beats written
     - AXI writes open
     - Completions due
     - ``rate_sel`` to ``rate_ack``
   * - Gen4 to Gen3
     - 0
     - 0
     - 0
     - 40
     - 12.000 ns
   * - Gen3 to Gen4
     - 513
     - 252
     - 0
     - 42
     - 10.189 ns
   * - Gen4 to Gen3
     - 1,009
     - 499
     - 0
     - 38
     - 12.000 ns
   * - Gen3 to Gen4
     - 1,473
     - 721
     - 0
     - 38
     - 10.189 ns

At the end 308 packets of 1,914 beats were sent and 158 completions and 939 host beats checked.

At 0b9dc19 the rate case switched with no host write in flight. Its generator (``case_rate`` in ``model/gen_cases.py``) queued twelve frames before each ``rate`` line and twelve after it, and then waited for a quiet state. The case interpreter queues packets without waiting for them to be sent, and the switch takes the first packet boundary, which was the head of the queue, so every switch came right after a quiet state (or after reset), before any of the packets queued for it had gone out, with zero AXI writes open. The case showed no beat lost or duplicated across four switches on the final netlist, but not with writes in flight.

Commit 12a86b4 adds the case command ``wait_sent N``. It waits until the transport model has sent every queued beat and ``tl_valid`` is low, without waiting for the host side, and fails if fewer than ``N`` AXI writes are then open (an AXI write is open from the AW handshake at the slave model until its B handshake). The rate case now sends each block of twelve frames and the first packet of one more frame on each ring, waits with ``wait_sent 1``, stalls ``awready`` and ``wready`` for 40 ns (``stall 40``) and switches. The other two packets of each open frame and twelve further frames follow the switch, and a quiet state, the STATUS rate bit and the counters are checked after each block as before. The slave model answers each write 120 clk_host cycles (150 ns) after its last W beat, instead of 30, so the writes of the last frames are still owed a B response at the switch. The switch itself is unchanged: ``switch_rate`` holds the transport and descriptor links at a packet boundary and ``cl_ready`` low before ``rate_sel`` moves, and releases them 10 ns after ``rate_ack`` follows. The scoreboard checks every host byte as before, so a byte lost or written twice across a switch fails the run.

``signoff run signoff/murrelet_rse.toml --only lock,design,bench -j 2 --out build/so_bench`` at 12a86b4 passed (lock, design, and bench with 19 of 19 items). The rate run on the RTL (``build/so_bench/bench/run.test=rate.log``) gave these figures:

.. list-table::
   :header-rows: 1

   * - Switch
     - Beats sent
     - Host beats written
     - AXI writes open
     - Completions due
     - ``rate_sel`` to ``rate_ack``
   * - Gen4 to Gen3
     - 257
     - 44
     - 11
     - 38
     - 12.000 ns
   * - Gen3 to Gen4
     - 787
     - 355
     - 21
     - 42
     - 11.189 ns
   * - Gen4 to Gen3
     - 1,435
     - 651
     - 26
     - 42
     - 13.000 ns
   * - Gen3 to Gen4
     - 1,998
     - 957
     - 15
     - 39
     - 11.189 ns

.. code-block:: text

   1430.311 ns: transport queue sent: 257 beats sent, 11 AXI writes open
   1435.311 ns: switch to Gen3: 257 beats sent, 44 host beats written, 11 AXI writes open, 38 completions due
   1458.311 ns: rate_ack followed rate_sel after 12.000 ns
   4407.311 ns: transport queue sent: 787 beats sent, 20 AXI writes open
   4412.311 ns: switch to Gen4: 787 beats sent, 355 host beats written, 21 AXI writes open, 42 completions due
   4434.311 ns: rate_ack followed rate_sel after 11.189 ns
   6927.311 ns: transport queue sent: 1435 beats sent, 27 AXI writes open
   6932.311 ns: switch to Gen3: 1435 beats sent, 651 host beats written, 26 AXI writes open, 42 completions due
   6956.311 ns: rate_ack followed rate_sel after 13.000 ns
   10029.311 ns: transport queue sent: 1998 beats sent, 15 AXI writes open
   10034.311 ns: switch to Gen4: 1998 beats sent, 957 host beats written, 15 AXI writes open, 39 completions due
   10056.311 ns: rate_ack followed rate_sel after 11.189 ns
   13502.311 ns: 188 completions and 1163 host beats checked
   13502.311 ns: 336 packets and 2361 beats sent
   BENCH PASS

At each switch most of the beats already sent are still on their way to the host (44 of the 257 beats sent before the first switch had been written), so the drain and the write crossing run across every switch, and 11 to 26 writes wait for their B responses, which return on the new clock. The rate case now simulates 13.5 us instead of 10.9 us. The same build run by hand with ``+seed=1`` to ``+seed=8`` (``build/so_bench/bench/obj/bench +test=rate +seed=N``, which draws other AXI ready patterns) passed each time, with 11 to 18, 19 to 26, 22 to 25 and 12 to 15 writes open at the four switches.

The check of ``wait_sent`` was seen to fail once, with the same build. In a copy of ``rate.txt`` with ``idle 2000`` before the first ``wait_sent 1``, so that the switch comes 2 us after the link went idle and every write has been answered, the run fails as it must:

.. code-block:: text

   3172.311 ns: transport queue sent: 257 beats sent, 0 AXI writes open
   BENCH FAIL 3172.311 ns: line 205: 0 AXI writes open once the transport queue was sent, expected at least 1
   3177.311 ns: switch to Gen3: 257 beats sent, 127 host beats written, 0 AXI writes open, 22 completions due

The copy was made for this check alone and is not committed.

Not run or not shown
--------------------

- The rate case of 12a86b4, which switches with writes open, has run on the RTL only. ``gatesim`` runs it on the synthesized and final netlists in the next whole run. Run 16's netlists passed only the earlier case, which switched with no write open.
- Both benches are zero-delay. No simulation with the routed delays (SDF) was run.
- The pulse bench switches with ``rate_sel`` away from every clock edge by the fixed offsets of its two runs. The synchronizers' behaviour for an edge at the sampling moment is not simulated; the crossing and its flops are judged by sign-off's ``crossings`` check.
