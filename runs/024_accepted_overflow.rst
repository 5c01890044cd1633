Run 24: make signoff on a6b3a7d from an empty build
===================================================

Run 24 is ``make signoff FLOW_THREADS=12 ROUTE_THREADS=12 SIGNOFF_JOBS=13`` with an empty ``build/``, started at 12:13 UTC on 2026-12-30 in a clean checkout of 44fa487. During placement the checkout was moved to a6b3a7d, which changes only the global-route script, a make target and CI's list of steps, none of them an input of the stages before global route. So every stage ran the inputs of a6b3a7d. The RTL and synthesis are run 23's (10ac412). Run 23 had stopped in detailed route, and its machine was replaced, with none of its stages kept.

The flow change in the run is a6b3a7d. The global-route stage reads the congestion report of its last incremental route, after its last repair. A report of at most 8 gcell edges, each over by one track, ends the stage on that route. More edges, an edge over by more than one track, an unparsed line or a missing report still lead to a full route with 30 iterations and no repair after it, which is how runs 22 and 23 ended the stage.

Stages through the tree
-----------------------

Synthesis, placement, the tree, stitching and the tree stage's repairs gave run 23's figures to the last digit. The flow repeats exactly at a fixed thread count.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Run 24
     - Run 23
   * - synthesis
     - 192 s
     - 97,322 cells (28,937 flops, 891 clock gates, 20 macros)
     - 233 s, the same netlist
   * - placement
     - 1,193 s
     - gen4 -68.13 ps (TNS -1.26 ns) on ideal clocks, gen3 met
     - 1,293 s, the same
   * - tree and stitching
     - 332 s and 16 s
     - chains of 4,600 to 4,614 flops in clk_core, 1,170 in clk_host, 85 in pclk
     - 288 s and 13 s, the same
   * - gen4 repair after the tree
     - 867 s
     - setup -276.98 ps before, -31.65 ps after (243 endpoints, 606 resizes, 579 of them threshold voltage); 4,290 hold buffers
     - 781 s, the same
   * - shift and gen3 repairs
     - 191 s and 275 s
     - 1,786 and 12 hold buffers
     - 194 s and 262 s, the same

Each stage took about twice run 18's time on its machine (placement 592 s, the tree 145 s, the gen4 repair 413 s), at about the same size.

Global route
------------

.. figure:: global_route_024.png

   Run 24 at global route: line macros along the north edge, arrival logic (blue), store (green), write crossing and AXI writer (orange), registers (purple), clock mux (red).

The stage gave run 23's figures up to its last repair: first route without overflow (1,583,292 um), 518 slew buffers, setup -202.17 ps before and -124.49 ps after 826 resizes (819 threshold voltage), 1,754 hold buffers, the full route after them, 214 slew buffers and setup -189.06 ps before and -65.45 ps after 1,054 resizes (1,038 threshold voltage). The incremental route after that repair listed two horizontal gcell edges over capacity by one track (capacity 9, usage 10), at 116.85 to 117.99 um east and 100.89 to 101.46 um north beside the clock mux. Each carries ``clk_g3_buffered20001``, ``clock_trunk_root_net`` and six signal nets. The stage accepted that route and ended on it. It took 4,224 s at 6.3 GB (run 23: 5,858 s, with its last full route).

The stage's report on the parasitics of its last routes:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Hold (worst of SS and FF)
     - Run 23 (setup, hold)
   * - gen4
     - -67.46 ps (TNS -22.21 ns), worst ``u_store.head_select[129]`` to the enables of the parts of clock gate ``_159813_``
     - -28.15 ps
     - -188.52 ps (TNS -29.15 ns), -7.04 ps
   * - gen3
     - met
     - -28.15 ps
     - met, -7.07 ps
   * - shift
     - met
     - -63.56 ps (TNS -6.58 ns), at FF from ``u_apb_bridge.hold_write_data[18]`` to the D pin of ``request_write_data[18]``; then outputs such as ``axi_wdata[219]`` at -32.54 ps
     - met, -15.88 ps

Setup in gen4 now ends 2 ps behind the stage's last repair, against 123 ps in run 23. Hold on these routes is worse than on run 23's last full route. In both runs the hold repair came before the last two routes and before the last setup repair, whose swaps make cells faster; the difference between the two runs was not looked into further. The ECO repairs hold in gen4 and shift on the extracted wires.

The floorplan check on this database fails planned_cells (122,698 cells against 110,000) and utilization (69.3% against 54 to 68%), as in run 23; SLVT cells are 2.0% of 122,678 standard cells.

Detailed route
--------------

The first detailed route began at about 14:30 UTC at 12 threads (``ROUTE_THREADS=12``). Pin access took 9 minutes. The router's memory rose and fell between about 12 and 42 GB through the first pass, which listed 28,132 violations at 80 and 90% of its workers, after 48 minutes. Near the end of the pass the process reached 49.0 GB and the kernel killed it for want of memory (the machine has 47 GB and had no swap), after 3,761 s. Run 23 had reached 41 GB at the same thread count.

A 16 GB swap file was then added to the machine by hand, outside the project, and ``make signoff`` was started again at 15:56 UTC with ``ROUTE_THREADS=10`` in a checkout of 6b4154d, which changes no input of the stages through detailed route. It began at detailed route, since every earlier stage's inputs were unchanged. The flow's default for ``ROUTE_THREADS`` is now at most 10.

.. list-table::
   :header-rows: 1

   * - Pass
     - Run 24, 10 threads
     - Run 23, 12 threads
   * - first
     - 50,209 markers in 57 min 54 s (pin access 9 min before it), 47.8 GB peak with up to 1 GB of swap in use; 1,280,297 um of wire, 1,654,188 vias
     - 51,928 markers, 51 min, up to 41 GB

The first pass's markers by kind: eolKeepOut 17,151 (12,787 on M2), Recheck 16,786, Short 6,585, Metal Spacing 4,574, EOL 2,889, cut spacing 2,156 and Rect Only 68, on M6 and M7 only.

Ten threads instead of 12 hardly lowered the peak: 47.8 GB against 49.0 GB.

End of the run
--------------

The run stopped in the second pass of detailed route, and its machine was then replaced by one whose ``/var/cache`` held none of the run's stages, so no routed database of this run exists. The ECO, the final database, the views, the sign-off command, the own checks on a final layout and the hand-off were not run. Run 25 (``runs/025_swap_eco_signoff.rst``) takes the same inputs through the flow again.
