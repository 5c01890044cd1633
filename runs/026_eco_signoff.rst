Run 26: the ECO with its modes and a second detailed route, on run 25's routed layout
====================================================================================

Run 26 is ``make signoff FLOW_THREADS=12 ROUTE_THREADS=14 SIGNOFF_JOBS=13`` in a clean checkout of c0fc8d6, started at 03:46 UTC on 2026-12-31 on run 25's machine and build folder, whose stages through the fillers were kept. It runs the ECO with its default modes (gen4, then shift), which repairs with new cells on the extracted routes and routes the whole design again, and every stage after it.

Every input through the route and fill stages is run 25's (a6b3a7d with cedfa73), so make began at the ECO stage. Three changes of c0fc8d6 reach this run:

- 57dc563, ECO: each of the pin buffers of ``clk_g4``, ``clk_g3`` and ``scan_clk`` that ``flow/cts.tcl`` places at the pin drove the clock mux's registers and gate, about 125 um away, on one net. The global router keeps a clock net on the clock layers (M4 and up) only when it clocks no register directly, so in run 25 these nets were routed on M2 and M3: the guide of ``clk_g4``'s net held 98 um of M3 and 26 um of M2, and the mux's registers saw 188.3 ps of slew at TT against the clocks check's 60 ps. ``flow/eco.tcl`` now adds a buffer beside the loads, so the long wire drives one buffer and is routed on the clock layers. On run 25's routed database with placement estimates the slew at the mux's registers went from 173.4 ps to 20.4 ps at SS.
- c0fc8d6, ECO route: ``flow/cts.tcl``'s rule for the trunk nets draws M6 and M7 at twice their minimum width, 64 nm. The kit's deck forbids a width that is an even multiple of the minimum width (M6.W.3 and M7.W.3), and the layers' width table lists 32, 160, 288 nm and wider. Run 25's 5 M6.W.3 and 2 M7.W.3 markers were all on trunk nets (``clock_tap_333_net``, ``clock_tap_233_net``, ``clock_tap_111_net``). ``flow/eco_route.tcl`` sets such widths back to the layer's minimum before every net is routed again; the rule keeps its double spacing.
- 57dc563, sign-off configuration: the crossings of run 25 that had no entry are listed (see below).

The route and fill stages are unchanged, so the fix of the trunk rule's width takes effect only where the ECO routes the design again. A run with ``ECO_MODES=`` keeps the route stage's wires, and with them the 64 nm widths.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Run 26
   * - synthesis to fillers
     - kept from run 25
     - 97,322 synthesized cells; detailed route to 0 markers (1,276,410 um); see run 25
   * - ECO, gen4
     - 959 s, 5.1 GB
     - on run 25's extracted routes: setup -120.78 ps (TNS -54.95 ns), hold -20.83 ps. Load buffers on the clock sources: ``clk_g4`` and ``clk_g3`` (10 loads each, 125.7 and 125.1 um from their pin buffers), ``scan_clk`` (3 loads, 55.1 um). repair_design: 164 slew misses, 116 buffers on 161 nets, 18 cells resized. Setup repair of all 1,882 missing endpoints to -4.25 ps on those routes (594 cells resized, 529 of them to another threshold voltage); hold repaired with 197 buffers. 318 new cells, 1,686 changed, 4,438 nets touched
   * - ECO, shift
     - 257 s
     - hold -31.81 ps (TNS -1.01 ns) repaired to met; 212 new cells, 998 changed, 1,951 nets touched
   * - ECO, global route of every net
     - 763 s
     - no gcell edge over capacity; the trunk rule's M6 and M7 widths set from 64 to 32 nm; 1,591,831 um of global route. The new guide of ``clk_g4``'s trunk lies on M4 and M5
   * - ECO, detailed route (14 threads)
     - 4,995 s, 49.0 GB peak (router's own figure 47.8 GB)
     - pin access 4 min; markers after each pass 53,867 (20 min), 7,461 (29 min), 6,135 (18 min), 174 (9 min), 26 and 0; 1,285,196 um of wire, 1,641,423 vias; no antenna violations
   * - ECO, threshold voltage swaps on the new routes
     - 310 s
     - gen4 setup on the extracted routes -246.26 ps (TNS -72.21 ns), hold -24.67 ps; 386 swaps took setup to -143.55 ps (TNS -20.37 ns); SLVT 3,299 of 122,497 cells (2.69%)
   * - ECO, repair on the final wires (``make eco_swap``)
     - 817 s
     - before: gen4 setup at SS -143.55 ps (273 endpoints), hold at FF -24.67 ps (9 endpoints in gen4, 14 in shift), 431 pins over their slew limit at SS and 90 at FF. 70 swaps; after: hold at SS met, at FF -14.78 ps (1 endpoint in each mode), 257 pins over the slew limit at SS and 88 at FF; 258 pins left open, among them the line list's ``line_in`` flops, which have no faster flavour
   * - final, views
     - 91 s, about 13 minutes
     - gen4 setup -143.55 ps, worst ``u_store.u_lists.g_next[27].line_in`` to the enables of the split clock gate ``_159813_``

Why the second route lost the ECO's setup repair
------------------------------------------------

The ECO repaired gen4 setup to -4.25 ps on the parasitics extracted from run 25's routes, for every net that the repair did not change, and on placement estimates for the others. ``flow/eco_route.tcl`` then removed every wire and global-routed the whole design from the start, with no repair after that route. On the new routes' extracted parasitics gen4 setup was -246.26 ps, against run 25's -120.78 ps before its ECO.

The worst path of the final layout, from ``u_store.u_lists.g_next[27].line_in`` to the enables of the split clock gate ``_159813_``, shows why. The AND3 gate ``_106998_`` on it drives one pin 27 um away over net ``_057344_``. Neither cell moved between the two routes. The route stage's guide took that net straight up to M7 in 16 boxes, with 4.6 fF in run 25's extraction. The ECO's global route took it across M2 to M6 in 170 boxes, with 27.5 fF, and the gate's delay went to 252 ps at 322 ps of slew. This is the failure that runs 22 and 23 saw in the global route stage, where a full route after the last repair gave -188.52 ps against -65.45 ps at that repair (see ``flow/global_route.tcl``).

b58a76a, after this run, keeps the route stage's guides for every signal net that the repairs left with its wires (113,820 nets on this run's ECO database), and only the nets that the repairs changed or added, and the clock nets, take the new global route. On this run's ECO database the global route session with this change took 765 s at 2 threads and put the route stage's 16 guides back on ``_057344_``. No detailed route has followed it yet.

The clock nets take the new route because the route stage's full route had sent some gated leaf nets on detours: in run 25, ``_090823__part3``, whose six pins span 18 by 12 um, had guides over 25 by 54 um, and its registers, among them ``u_store.slot_size[361]``, saw up to 183 ps of slew at TT and set the tree's worst insertion. In this run's new global route its guides span 17 by 12 um.

The final layout: 123,226 cells with the 20 macros (run 25: 122,698), 69.4% placed utilization, SLVT 2.7% of the standard cells.

.. figure:: final_026.png

   Run 26's final layout: line macros along the north edge, arrival logic (blue), store (green), write crossing and AXI writer (orange), registers (purple), clock mux (red).

Sign-off
--------

``signoff run signoff/murrelet_rse.toml --record -j 13`` ended::

   SIGNOFF FAIL murrelet_rse (not signed off): 24 passed; failed: clocks; open: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack (open)
     - setup at SS in gen4 -143.55 ps (273 of 63,691 endpoints, -20.37 ns in all, ``u_store.u_lists.g_next[27].line_in`` to ``_159813__part25/ENA``); hold -2.61 ps at TT and -14.78 ps at FF in each mode (1 endpoint, ``u_store.slot_size[1041]`` to the scan input of ``u_store.slot_size[704]``); 56 of 63 items pass
   * - electrical (open)
     - slew over 0.32 ns at 257 pins at SS, 129 at TT and 88 at FF, worst ``wire11374/A`` (0.704 ns at SS)
   * - clocks (fail)
     - slew at TT over 60 ps at 18 of 28,937 register clock pins in each mode, worst 158.6 ps at ``u_store.slot_size[706]``, all behind gated leaf nets of ``u_store``'s ``slot_size`` registers. The clock mux's registers (188.3 ps in run 25) pass. No pending row listed this item; ``signoff/pending`` now lists it under ``murrelet_rse:clocks``
   * - crossings (pass)
     - 21 of 21 items, with the AW spare entry and the flush acknowledgement's clear listed (57dc563); run 25 failed on 1,920 unlisted crossings
   * - drc (pass)
     - 3 of 3 items on the 114 windows that the deck drew; no M6.W.3 or M7.W.3 marker, where run 25 had 5 and 2
   * - ir (pass)
     - both rails; the stale pending row that failed run 25 is gone
   * - routing, parasitics, lvs, corners, equiv, gatesim, rtl, coverage, mutants, grid, macros, power, exceptions, constrained, sdc, goals
     - pass; routing 6 of 6 (4,634 s, the longest check)

The figures went into ``runs/signoff.csv``: setup slack -143.551 ps, hold slack -14.781 ps, wire length 1,285,197 um, power 135.5 mW, cell area 20,723.8 um2.

Own checks
----------

``make signoff`` ran the own checks beside the sign-off command. flow, bumps, xcheck, xcheck_netlist, rate_pulse (RTL and final netlist, and its bad input), scan_shift on the final netlist and the hand-off pass. ``make check_layout`` is open under ``layout`` (123,226 cells against 110,000, 69.4% against 54 to 68%). ``make check_ports`` is open under ``port_timing_partner``: only hold at FF at ``axi_awaddr[54]`` (-1.3 ps) and ``axi_awaddr[18]`` (-0.5 ps) in gen4 and gen3 misses, where run 25 missed at 28 AXI outputs and at ``dl_ready``. ``make check_clocks`` fails: clk_core insertion at SS 488.9 ps in gen4 (run 25: 519.9 ps) and skew at SS 113.1 ps (127.0 ps), and at FF the skew of 76.8 ps passes. In shift at SS the insertion of clk_host (389.9 ps) and pclk (362.7 ps) is over its 350 ps, where run 25 had 288.9 and 274.0 ps: both clocks run on ``scan_clk`` in shift, and the ECO gave ``scan_clk``, which drives only the three test muxes, a load buffer at the muxes' centroid, so the path to the pclk mux, 81 um west of the pin and 3 um north of it, went about 49 um north to the buffer and back. a2fe08a adds the load buffer only on a source that clocks a register. The items were not listed; ``signoff/pending`` now lists them. The run's verdict line: ``signoff: 9 passed, 2 failed, 2 open`` (failed: check_clocks, the sign-off command).

What is still open
------------------

- Setup in gen4 (-143.55 ps) after the second route. b58a76a keeps the route stage's guides for the nets that the ECO did not change; the next run of the ECO stage on this layout (eco modes, global route, detailed route of about 80 minutes) measures it.
- Clock slew at 18 leaf registers of ``u_store.slot_size``, the clk_core tree's insertion and skew, and the shift insertion of clk_host and pclk that a2fe08a mends.
- Slew at 257 pins, hold at one scan input, AXI output hold at two bits with the partner's clock, and the planned size.

After the run
-------------

- ``flow/eco.tcl`` of a2fe08a, run alone in gen4 on run 25's routed database and its extraction (12 threads, 788 s), gave ``clk_g4`` and ``clk_g3`` their load buffers and kept ``scan_clk`` (3 loads, none of them a register). Its repair ended as run 26's did, at -4.25 ps with hold met, with 317 new cells (run 26: 318).
- ``flow/eco_route.tcl`` of b58a76a, run alone on run 26's ECO database (2 threads, 765 s), restored the route stage's guides on 113,820 signal nets. No detailed route has followed either change.
- ``.ci/run`` on a clean clone of 4f68b27 with an empty HOME passed in 1,126 s: 17 steps passed and the chain check was open on the planned size.
