Run 25: make signoff from an empty build, with the ECO's threshold voltage swaps alone
=====================================================================================

Run 25 is ``make signoff FLOW_THREADS=12 ROUTE_THREADS=14 SIGNOFF_JOBS=13`` with an empty ``build/``, started at 19:21 UTC on 2026-12-30 in a clean checkout of f544dce, on a new machine whose ``/var/cache`` held none of run 24's stages. Its inputs through global route are run 24's (a6b3a7d). Two 16 GB swap files were added to the machine by hand, outside the project, before the run began, since detailed route at 14 threads peaks near the machine's 47 GB.

The run was started with ``ECO_MODES=`` (threshold voltage swaps alone, no second detailed route). At 19:44, after the gen4 repair of the tree stage, it was started again with the default modes (gen4 and shift), in case detailed route left time for the ECO's second route in the same session. Detailed route took 82 minutes, which left too little time for a second route and sign-off, so the ECO ran with ``ECO_MODES=`` again. Each restart began at the first stage whose inputs had changed, and every stage before it was kept.

Two faults in the flow stopped the run after detailed route, and each was mended on main and the run went on from the stage that changed:

- The route stage stopped at DPL-0050 ("No fillers found for SLVTN") after its routes had reached 0 markers: the filler list held LVT and RVT fillers only, and the repairs have placed SLVT cells since 37f6950. No run between 37f6950 and this one had finished detailed route. cedfa73 moves the fillers into a stage of their own (``flow/fill.tcl``), with the SLVT fillers, and the route stage now ends with its unfilled database. The routes that the stopped stage had written (``murrelet_rse_unfilled.odb``, written before the fillers) were kept: ``make build/flow/route.inputs`` wrote the route stage's hash file again for cedfa73's ``flow/detail_route.tcl``, whose commands up to that database are unchanged, and the database's date was set after it, so make took the stage as done. A clean ``make signoff`` of cedfa73 or later routes the design again with the same commands.
- The ECO's swap stage stopped at its first check, on "unmatched open brace in list". A session of ``flow/eco_swap_scene.tcl`` run alone showed the cause: OpenROAD's standard output garbled the check reply of gen3 and shift at SS, a line of 6,579 characters, of which 36 were lost and one brace was left unmatched. A test script gave the same on a line of 13,495 characters, and the same text sent in lines of 1,000 characters came through whole. 5d7db03 sends every reply in pieces of at most 1,000 characters and fails the stage on a reply that is not a list. Run 16 had passed this stage, with no setup endpoint under zero and fewer slew violations in its replies.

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
