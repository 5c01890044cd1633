Run 25: make signoff from an empty build, with the ECO's threshold voltage swaps alone
=====================================================================================

Run 25 is ``make signoff FLOW_THREADS=12 ROUTE_THREADS=14 SIGNOFF_JOBS=13`` with an empty ``build/``, started at 19:21 UTC on 2026-12-30 in a clean checkout of f544dce, on a new machine whose ``/var/cache`` held none of run 24's stages. Its inputs through global route are run 24's (a6b3a7d). Two 16 GB swap files were added to the machine by hand, outside the project, before the run began, since detailed route at 14 threads peaks near the machine's 47 GB.

The run was started with ``ECO_MODES=`` (threshold voltage swaps alone, no second detailed route). At 19:44, after the gen4 repair of the tree stage, it was started again with the default modes (gen4 and shift), in case detailed route left time for the ECO's second route in the same session. Detailed route took 82 minutes, which left too little time for a second route and sign-off, so the ECO ran with ``ECO_MODES=`` again. Each restart began at the first stage whose inputs had changed, and every stage before it was kept.

Two faults in the flow stopped the run after detailed route, and each was mended on main and the run went on from the stage that changed:

- The route stage stopped at DPL-0050 ("No fillers found for SLVTN") after its routes had reached 0 markers: the filler list held LVT and RVT fillers only, and the repairs have placed SLVT cells since 37f6950. No run between 37f6950 and this one had finished detailed route. cedfa73 moves the fillers into a stage of their own (``flow/fill.tcl``), with the SLVT fillers, and the route stage now ends with its unfilled database. The routes that the stopped stage had written (``murrelet_rse_unfilled.odb``, written before the fillers) were kept: ``make build/flow/route.inputs`` wrote the route stage's hash file again for cedfa73's ``flow/detail_route.tcl``, whose commands up to that database are unchanged, and the database's date was set after it, so make took the stage as done. A clean ``make signoff`` of cedfa73 or later routes the design again with the same commands.
- The ECO's swap stage stopped at its first check, on "unmatched open brace in list". A session of ``flow/eco_swap_scene.tcl`` run alone showed the cause: OpenROAD's standard output garbled the check reply of gen3 and shift at SS, a line of 6,579 characters, of which 36 were lost and one brace was left unmatched. A test script gave the same on a line of 13,495 characters, and the same text sent in lines of 1,000 characters came through whole. 5d7db03 sends every reply in pieces of at most 1,000 characters and fails the stage on a reply that is not a list. Run 16 had passed this stage; its replies were shorter, with no setup endpoint under zero after its swaps.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Run 25
   * - synthesis, floorplan, grid, scan
     - 119 s, 10 s, 100 s, 4 s
     - 97,322 cells, 58.79% utilization at the floorplan, 28,901 flops swapped to scan, 36 kept off the chains
   * - placement
     - 616 s
     - gen4 -68.13 ps (TNS -1.26 ns) on ideal clocks, gen3 met
   * - tree, stitching
     - 133 s and 6 s
     - chains of 4,600 to 4,614 flops in clk_core, 1,170 in clk_host, 85 in pclk
   * - tree stage's repairs
     - 351 s, 112 s, 175 s
     - 4,290, 1,786 and 12 hold buffers
   * - global route
     - 2,564 s, 6.3 GB
     - incremental route accepted with 2 gcell edges over by one track; gen4 -67.46 ps (TNS -22.21 ns), hold -28.15 ps in gen4 and gen3 and -63.56 ps in shift on estimates
   * - detailed route (14 threads)
     - 4,934 s, 49.0 GB peak (the router's own figure 47.8 GB), up to 2 GB of swap in use
     - pin access 3 min; markers after each pass 50,209 (22 min), 7,175 (29 min), 5,911 (18 min), 191 (8 min), 1, 1 and 0; 1,276,410 um of wire, 1,627,875 vias; no antenna violations
   * - fillers
     - 7 s
     - 390,276 filler instances
   * - ECO, extraction and threshold voltage swaps
     - 923 s for the swaps
     - on the routed database's extracted parasitics gen4 setup -120.78 ps (TNS -54.95 ns, 1,587 endpoints, worst ``u_store.claim_need[19][5]``) and hold -20.83 ps; 399 swaps, made on the routed database with no signal net left without wires, took setup to -34.44 ps (TNS -0.64 ns); SLVT 2,813 of 121,969 cells (2.31%)
   * - ECO, repair on the final wires (``make eco_swap``)
     - 1,345 s (sessions loaded in 177 s)
     - before: gen4 setup at SS -34.44 ps (36 endpoints, TNS -0.64 ns), hold at FF -20.83 ps in gen4 and gen3 and -41.91 ps in shift (39 endpoints), at SS -12.93 ps; 237 pins over their slew limit at SS and 32 at FF. 91 swaps; after: hold at SS met, at FF -5.71 ps in gen4 and gen3 (3 endpoints) and -30.06 ps in shift (7 endpoints), 75 pins over the slew limit at SS and 31 at FF; setup unchanged. 82 pins left open in ``unfixed.txt``: hold at ``request_write_data[18]`` (-30.06 ps) and three more of its bits (-1.35 to -2.13 ps), where no other flavour on the worst path gains, and slew, the largest behind ``scan_en_tree_42`` (252 of 288 misses left after its swap to SLVT, up to 739.1 ps)
   * - final
     - 109 s, and the GDS
     - the flow's report on the final SPEF: gen4 setup -34.44 ps (TNS -0.64 ns), worst ``u_store.fill_index[4]`` to the enable of ``_159813__part56``; gen3 and shift setup met; hold -5.71 ps in gen4 and gen3 (``u_store.u_drain.d2_address[2]`` to the write data of a context macro) and -30.06 ps in shift (``u_apb_bridge.hold_write_data[18]`` to ``request_write_data[18]``, then AXI outputs at about -14 ps, TNS -1.18 ns, where the swap stage's session of shift at FF counted 7 endpoints and -45.7 ps; the two load the corners differently, and sign-off's slack check below decides)
   * - views and hand-off
     - about 13 minutes for the views
     - Liberty and SDC of gen4, gen3 and shift at SS and FF; ``make handoff`` passed

The final layout: 122,698 cells with the 20 macros, 69.3% placed utilization, SLVT 2.3% of the standard cells.

.. figure:: final_025.png

   Run 25's final layout: line macros along the north edge, arrival logic (blue), store (green), write crossing and AXI writer (orange), registers (purple), clock mux (red).

Sign-off
--------

``signoff run signoff/murrelet_rse.toml --record -j 13`` ended::

   SIGNOFF FAIL murrelet_rse (not signed off): 21 passed; failed: crossings, ir, drc, clocks; open: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack (open)
     - setup at SS in gen4 -34.44 ps (36 of 63,691 endpoints, -0.64 ns in all, ``u_store.fill_index[4]`` to ``_159813__part56/ENA``); hold at FF -5.71 ps in gen4 and gen3 (3 endpoints) and -30.06 ps in shift (7 endpoints, ``u_apb_bridge.hold_write_data[18]`` to ``request_write_data[18]``); 59 of 63 items pass
   * - electrical (open)
     - slew over 0.32 ns at 75 pins at SS, 33 at TT and 31 at FF, worst the SE pins of ``ring_uncovered[436]`` and ``[438]`` (0.739 ns at SS)
   * - crossings (fail)
     - 1,920 crossings in gen4 and in gen3 have no ``[[crossing]]`` entry, from ``u_write_fifo.command_line`` and ``command_two`` (clk_g4, clk_g3) to the AXI writer's spare registers ``u_axi_writer.spare_address`` and ``spare_two`` (clk_host), which the AW channel slice added; the entry for ``u_write_fifo.command_line`` no longer matches ``u_axi_writer.beats_owed``; and the flush handshake's ``u_write_fifo.core_done``, the first stage of a synchronizer on ``clk_rst_n``'s domain crossing, feeds ``beat_ready``, ``resp_error``, ``resp_valid`` and 22 more. No whole sign-off had run since the AXI channel slices and the flush handshake's reset mend, so this is the first time the check saw them
   * - ir (fail)
     - both rails pass at their limit; the check fails only on its pending row, which nothing fails under any more, and the row is removed
   * - drc (fail)
     - M6.W.3 at 5 places (for example 213.31, 176.21) and M7.W.3 at 2 (51.54, 188.98): wire widths that are an even multiple of the minimum width
   * - clocks (fail)
     - slew at TT over 60 ps at 38 of 28,937 clock pins in each mode, worst 188.3 ps at ``u_clock_mux.u_g4_token_sync.meta``
   * - routing, parasitics, corners, equiv, gatesim, rtl, coverage, mutants, grid, exceptions, constrained, sdc, goals
     - pass; routing 6 of 6 (5,012 s, the longest check)

The figures went into ``runs/signoff.csv``: setup slack -34.442 ps, hold slack -30.057 ps, wire length 1,276,410 um, power 135.4 mW, cell area 20,673.2 um2.

Own checks
----------

``make signoff`` ran the own checks beside the sign-off command. flow, bumps, xcheck, xcheck_netlist, rate_pulse (RTL and final netlist, and its bad input), scan_shift on the final netlist and the hand-off pass. ``make check_layout`` is open under ``layout`` (122,698 cells against 110,000, 69.3% against 54 to 68%). ``make check_clocks`` fails: clk_core insertion at SS 519.9 ps in gen4 (529.4 ps in gen3, 463.2 ps in shift) against 380 ps, and skew in shift 127.0 ps at SS and 87.5 ps at FF against 80 ps; the skew at FF was not listed in ``signoff/pending``, which now lists it. ``make check_ports`` fails: hold at FF at 28 of the 380 AXI outputs in gen4 and gen3 (worst ``axi_awaddr[57]``, -9.5 ps) and setup at SS at ``dl_ready``, items that ``signoff/pending`` did not list and now lists. The run's verdict line: ``signoff: 9 passed, 3 failed, 1 open`` (failed: check_clocks, check_ports, the sign-off command).

What is still open
------------------

- The ECO with its modes (gen4 and shift) and its second detailed route did not run, so setup in gen4 and hold in shift are repaired by swaps alone.
- The crossings of the AW channel slice and the flush handshake's reset synchronizer fail the crossings check; they need listing with a reason or a change to the design, and neither was made.
- The width rules M6.W.3 and M7.W.3 at 7 places, and the clock mux's clock slew.
- The clk_core tree's insertion and skew, the AXI output hold and ``dl_ready`` setup with the partners' clocks, slew, and the planned size.
