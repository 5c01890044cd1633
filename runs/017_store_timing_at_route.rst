Run 17: make signoff from an empty build on b06d165, stopped in detailed route
==============================================================================

Run 17 is ``make signoff FLOW_THREADS=12 ROUTE_THREADS=14 SIGNOFF_JOBS=13`` in a clean checkout of b06d165 with an empty ``build/``. It is the first whole run of the RTL changed after its freeze (the line limit's claim, its need in host lines, the AXI channel slices and the store's counted-entry test of 4559dab), of the grid of 955db8b, of the own clk_core trunk of 9621bfe and of the scan_en tree around placement (b06d165). It was stopped on purpose in the second pass of detailed route, 2 h 31 min after its start, because global route had shown a setup miss of 231 ps at 4,579 endpoints whose causes were then fixed in the RTL, and the later stages would have run on a superseded netlist. No ECO, final database, views or sign-off were made.

.. figure:: global_route_017.png

   Run 17 at global route (drawn by ``scripts/layout_picture.py`` from its global-route database): line macros along the north edge, arrival logic (blue), store (green), write crossing and AXI writer (orange), registers (purple); grey cells belong to no unit (clock, hold and repair buffers).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - synthesis
     - 94,803 cells, 28,749 flops, 886 clock gates, 20 macros (54cf9f3: 93,405; the per-ring counted-entry test adds about 1,400)
     - 181 s
   * - grid
     - M8 and M9 straps 2.0 um wide, M6 at 3.6 um pitch, a supply pair across each macro
     - 178 s (98 s in run 16)
   * - placement
     - gen4 setup -51.2 ps (TNS -7.76 ns), gen3 met, 64% utilization; worst ``u_store.fill_index[2]`` to the list macro's ``addr_in[2]``, then ``u_store.grant_select`` to ``shadow_buffer`` (-38.1 ps) and ``ring_uncovered`` (-33.0 ps); 54cf9f3 gave -332.8 ps (TNS -188.9 ns) at the count-equals-held test that 4559dab moved beside the release select
     - 1,178 s at 12 threads (1,588 s in run 16 at 14)
   * - tree, stitching, repairs
     - the trunk's 64 taps built; gen4 setup after the repair -96.4 ps at 2,139 endpoints, worst at split clock gate enables (run 16: -47.6 ps at 544); 4,473 hold buffers in gen4, 1,374 in shift, 8 in gen3
     - 183 s for the tree, 11 s for stitching, 970 s and 194 s for the gen4 and shift repairs
   * - global route
     - no overflow, 1,486,428 um (run 16: 1,257,112 um), 117,985 cells; gen4 setup -270.0 ps at 4,056 endpoints before the stage's repair and -231.1 ps (TNS -417.9 ns) after it and its 395 hold buffers; gen3 setup met; hold -35.2 ps in every mode (``u_store.claim_need[33][5]`` to the SI pin of ``claim_need[57][0]``)
     - 1,749 s
   * - detailed route
     - 51,199 markers after the first pass (run 16: 37,438), 37,853 at 40% of the second; 44.8 GB peak; stopped there
     - pin access 5 min 27 s, first pass 32 min 21 s, then 20 min of the second

Setup at global route
---------------------

An own session on the global-route database (``estimate_parasitics -global_routing``, gen4 at SS, every endpoint) found 4,579 failing endpoints:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Worst (ps)
   * - clock gate enables (``ENA``), most at the parts of split gates
     - 2,291
     - -231.1
   * - ``ring_uncovered``
     - 640
     - -222.4
   * - ``u_store.shadow_buffer``
     - 64
     - -189.2
   * - ``u_store.claim_valid``
     - 63
     - -163.2
   * - ``u_store.shadow_room``
     - 640
     - -152.9
   * - the rest (``queue_data``, ``claim_need``, ``shadow_claimed``, list macro pins and others)
     - 881
     - -186.3

The worst gate, 137 parts across the store, loads the second entry of the list manager's input (594 flops). Its enable was ``push && !advance``, and ``advance`` carries the late ``take``, which since the line limit's claim passes the store's grant hold (``grant_select`` through ``append_hold``, ``repeat_ring`` and ``take``). The ICG parts are clocked about 150 ps before the flops they feed, so a late enable loses that much again:

.. code-block:: text

   478.49   u_store.grant_select[23]$_SDFF_PN0_/CLK
   1519.03  ^ _154695__part63/ENA (ICGx2_ASAP7_75t_L)
   1333.19  clock network delay at _154695__part63/CLK
   -231.13  slack (VIOLATED)

The count paths start at ``grant_select`` too: the 64-way select of the granted ring's need, the fit compare and its fan-out to the count of every ring (1,102.9 ps of data path to ``ring_uncovered[562]``). Two trunk taps of that path differ by 58.7 ps at the tap output (``clock_tap_030`` 119.2 ps, ``clock_tap_011`` 60.5 ps), so the trunk is not balanced on global-route wires.

Fixes after the run
-------------------

- 1d29bb7: the second input entry of ``rse_lists`` loads on every push. It is read only while valid and a push never meets a full pair, so no output changes, and its enable comes from flops.
- d185d2d: each ring tests its own claim's need against the granted buffer (a registered ``grant_lines``), so ``grant_select`` reaches each ring's count through one gate.
- b615d98: the scan_en tree's nets are named apart from their buffers. At b06d165 483 nets carried their buffer's name, so the global-route SPEF lost their parasitics (STA-1652, ``pin scan_en_tree_98:1 not found``), and the final netlist would not have compiled in Icarus.

The same flow from an empty build on d185d2d at ``FLOW_THREADS=4`` (a trial through global route, not a whole run):

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 17 (b06d165)
     - Trial (d185d2d)
   * - synthesis
     - 94,803 cells
     - 95,924 cells, 28,750 flops
   * - placement, gen4
     - -51.2 ps, TNS -7.76 ns
     - -35.9 ps, TNS -3.29 ns
   * - after the tree's gen4 repair
     - -96.4 ps at 2,139 endpoints (gate enables)
     - -49.0 ps at 514 endpoints (``u_store.u_drain.d2_address_low_next[31]``), 4,221 hold buffers
   * - global route, gen4
     - -231.1 ps, TNS -417.9 ns
     - -290.7 ps at 3,161 endpoints before the stage's repair, -154.3 ps at 2,618 after it, and -315.8 ps (TNS -309.8 ns) in the report after the hold buffers and the second route; hold -19.8 ps

The trial's global route shows that the two changes remove their own paths from the top but do not close the stage. Its worst path after the second route starts at a ``release_select`` flop whose output net the hold repair's route left at 38.4 fF on an SDFHx1 (379 ps of slew, 398 ps to the first gate), a net that the stage does not repair again before its report. The trunk gives the launching flop 451.6 ps and the capturing gate part 396.7 ps after reconvergence pessimism, so about 55 ps of skew remain against the gated registers. The design also needs much more wire than run 16 on the same outline: the global router's demand rose from 1,741,172 to 2,157,970 (+24%, with 9% more nets), M2 to M4 are 51 to 59% used against 42 to 51%, and the global route took 15 min 37 s against 2 min 19 s. Most of the extra wire is the line limit's per-ring state and the values that the append, release and grant broadcast to every ring's count.

.. code-block:: text

   451.57   u_store.release_select[13]$_SDFF_PP0_/CLK
    634.12  v .../QN (SDFHx1_ASAP7_75t_L)   fanout 4, 38.39 fF, slew 378.76
    849.53  ^ _090630_/Y (INVx1_ASAP7_75t_L)
   1641.73  v _156528_/ENA (ICGx5_ASAP7_75t_L)
   -315.77  slack (VIOLATED)

1363ed9 adds that repair to the global-route stage: after the second route, ``repair_design`` and the setup repair on its own parasitics, ``detailed_placement`` and an incremental route of the changed nets. The stage run again on the trial's tree database at 12 threads reports gen4 setup -146.8 ps (TNS -148.5 ns, worst again ``release_select[13]`` to split gate enables) against -315.8 ps, after 211 buffers for 133 slew misses; hold is -19.8 ps in gen4 and shift and -29.9 ps in gen3, and the stage took 2,980 s.

Not run
-------

The ECO, the repair on the final wires, the final database, the views, sign-off and every own check on the final layout. The IR drop, clock tree figures and port timing of the new grid, trunk and slices on a routed layout are therefore still unmeasured.
