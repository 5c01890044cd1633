Run 23: make signoff on 10ac412 from an empty build
===================================================

Run 23 is ``make signoff FLOW_THREADS=12 ROUTE_THREADS=12 SIGNOFF_JOBS=13`` in a clean checkout of 10ac412 with an empty ``build/``, started at 04:32 UTC on 2026-12-30. 10ac412 holds every RTL change of run 22 (37f6950), the reset qualifiers of two assertions and the resets run's random start (c7f195f), and a synthesis script that reads the RTL without its assertions (10ac412). The flow scripts after synthesis are those of run 22.

Synthesis
---------

The assertion change of c7f195f makes no gate, but with the synthesis script of run 22 it changed the netlist: 98,119 cells against 97,616. read_slang elaborated the assertions, ``chformal -remove`` deleted them, and the order of the cells that remained changed abc's mapping. A synthesis of 1883ba4's RTL with run 22's script gave run 22's netlist bit for bit. With ``read_slang --ignore-assertions`` (10ac412), 1883ba4's RTL and c7f195f's RTL give the same netlist bit for bit, 97,322 cells (28,937 flops, 891 clock gates, 20 macros). ``scripts/xcheck.sh --netlist`` on it: PASS, 0 errors to 1,523.5 ns.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Run 23 (10ac412)
     - Run 22 (37f6950), from run 21's stages
   * - synthesis
     - 233 s
     - 97,322 cells
     - 97,616 cells
   * - placement
     - 1,293 s
     - gen4 -68.13 ps (TNS -1.26 ns) on ideal clocks, worst from ``u_store.fill_index[3]`` to ``u_store.u_drain.request_checks[4]``; 65% utilization
     - -43.24 ps (TNS -0.55 ns), 65%
   * - tree and stitching
     - 288 s and 13 s
     - 114,031 cells; chains of 4,600 to 4,614 flops in clk_core (0.30% apart), 1,170 in clk_host, 85 in pclk
     - 114,134 cells (CI of 9fd3a2a); 4,602 to 4,622, 1,170, 85
   * - gen4 repair after the tree
     - 781 s
     - setup -276.98 ps before, -31.65 ps after (243 endpoints, 606 resizes; worst a clock gate enable, ``_159589__part90/ENA``); 4,290 hold buffers
     - -295.57 ps before, -33.21 ps after (225 endpoints); 4,152 hold buffers
   * - shift and gen3 repairs
     - 194 s and 262 s
     - 1,786 and 12 hold buffers
     - 1,739 and 12
   * - first global route
     -
     - no overflow (GRT-0096 total 0), 1,583,292 um
     - no overflow, 1,588,604 um
   * - repairs on its parasitics
     -
     - 518 slew buffers; setup -202.17 ps before, -124.49 ps after (826 resizes, 819 threshold voltage); 1,754 hold buffers
     - 507 slew buffers; -241.15 ps before, -116.91 ps after; 2,725 hold buffers
   * - full route after the hold buffers, and its repairs
     -
     - 214 slew buffers; setup -189.06 ps before, -65.45 ps after (1,054 resizes, 1,038 threshold voltage)
     - 319 slew buffers; -233.64 ps before, -106.46 ps after
   * - last route
     -
     - the incremental route was congested, so every net was routed again; that route ended without GRT-0116
     - the same
   * - stage total
     - 5,858 s, 6.3 GB
     - 122,698 cells (2.0% SLVT); placed utilization 69.3%
     - 123,492 cells (1.6% SLVT); 68.8%

.. figure:: global_route_023.png

   Run 23 at global route: line macros along the north edge, arrival logic (blue), store (green), write crossing and AXI writer (orange), registers (purple), clock mux (red).

The last full route's congestion report lists two horizontal gcell edges over capacity by one track, at 116.85 to 117.99 um east and 100.89 to 101.46 um north, beside the clock mux. Both carry ``clk_g3_buffered20001`` and ``clock_trunk_root_net``. Run 22 had three such edges in the same band.

The floorplan check (``scripts/check_floorplan.py``) on this database fails planned_cells (122,698 cells against 110,000) and utilization (69.3% against 54 to 68%), which the ``layout`` row of ``signoff/pending`` lists. It also failed off_chain: the setup repair had made ``u_core_reset_sync.released[2]`` an SLVT flop, and the check compared the whole master name. c0b6eb0 compares the cell's function instead, and the check still fails off_chain when the listed function is wrong.

Timing at the end of global route
---------------------------------

From the stage's report on the parasitics of the last full route. No repair follows that route, so the stage ends 123 ps behind its last repair (-65.45 ps); run 22 ended 48 ps behind (-106.46 to -154.00 ps).

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Hold
   * - gen4
     - -188.52 ps (TNS -29.15 ns), worst ``ring_disable_ring[5]`` to ``ring_uncovered[456]``, then the enable of ``_159390_`` (-169.51 ps) and ``u_store.shadow_room[18]`` (-162.08 ps)
     - -7.04 ps
   * - gen3
     - met
     - -7.07 ps
   * - shift
     - met
     - -15.88 ps

Repairs after the last full route (trial)
-----------------------------------------

The worst path at the end of the stage passes ``_137060_`` (AND3x1), whose net after the last full route carries 35 fF with a 462 ps slew, and the BUFx2 behind it takes 266 ps. The stage repairs slew and setup only before that route. A trial in a session of its own (3 threads, beside detailed route) read the stage's database, routed every net again with 30 iterations, repaired on those routes as the stage does after its second route, and ended with an incremental route:

.. list-table::
   :header-rows: 1

   * - Step
     - gen4 setup on global-route parasitics
   * - full route (ended with one gcell edge over by one track, at 120.27 um east, 100.89 um north)
     - -118.54 ps (TNS -18.57 ns), 74 slew violations
   * - ``repair_design``: 118 buffers in 74 nets, 4 resizes
     - -90.06 ps
   * - ``repair_timing -setup``: 585 resizes, 566 of them threshold voltage
     - -25.89 ps (TNS -1.45 ns), worst ``ring_lines[521]`` to the enable of ``_159438__part1``
   * - incremental route after the repairs
     - -25.89 ps (TNS -1.44 ns); its report lists one gcell edge over by one track in the same band

The trial's full route is not the stage's (another thread count), and its own figure for it is -118.54 ps, not -188.52 ps. Repairs after the last route would take the stage's end near its last repair, but the incremental route that follows them is again congested beside the clock mux, so the stage would still end on a route without repairs unless the band is relieved. The ECO repairs slew and setup on the routed database's extracted parasitics. Run 23 keeps the stage as it is, since a change to it would route the run again.

Detailed route
--------------

Detailed route began at 07:17 UTC at 12 threads on the global route above. Pin access took 9 minutes.

.. list-table::
   :header-rows: 1

   * - Pass
     - Run 23
     - Run 22 (14 threads)
   * - first
     - 51,928 markers, 51 min, up to 41 GB
     - 50,914, 46 min

End of the run
--------------

The run stopped in the second pass of detailed route, and its machine was then replaced by one whose ``/var/cache`` held none of the run's stages, so no routed database of this run exists. The ECO, the final database, the views, the sign-off command, the own checks on a final layout and the hand-off were not run. Run 24 (``runs/024_accepted_overflow.rst``) takes the same RTL and synthesis through the flow again.
