run,date,rtl_commit,stage,open_lines,synth_cells,placed_cells,core_um,utilization_pct,wns_gen4_ps,tns_gen4_ns,wns_gen3_ps,hold_ps,overflow,drc,record
1,2026-12-25,96830ee,global and detailed placement,4,71997,81213,245.16 x 183.87,61,-534.8,-595.7,0.0,not run,not run,not run,runs/001_first_placement.rst
2,2026-12-25,0b16bb0,global and detailed placement,2,75098,82117,247.32 x 185.49,61,-227.7,-41.1,0.0,not run,not run,not run,runs/002_store_timing.rst
3,2026-12-25,9dad836,global and detailed placement,2,77925,85628,248.40 x 186.30,62,-136.8,-29.7,0.0,not run,not run,not run,runs/003_send_path.rst
4,2026-12-25,5e6a1bc,global and detailed placement,2,76981,83343,248.40 x 186.30,61,-87.4,-6.3,0.0,not run,not run,not run,runs/004_store_lookahead.rst
5,2026-12-25,e52f520,global and detailed placement,2,77478,83755,248.40 x 186.30,61,-46.6,-2.2,0.0,not run,not run,not run,runs/005_held_entry.rst
6,2026-12-25,90e4e52,clock tree and gen4 repairs; global route of the unrepaired tree,2,77925,105397,248.40 x 186.30,62,-42.3,-20.6,not run,-509.1,0,not run,runs/006_first_pass.rst
7,2026-12-25,398eeb6,global and detailed placement,2,87223,93761,261.36 x 196.02,62,-57.8,-0.3,0.0,not run,not run,not run,runs/007_merged_placement.rst
8,2026-12-25,772ffd3,global and detailed placement,2,87217,93903,261.36 x 196.02,62,-6.8,-0.01,0.0,not run,not run,not run,runs/008_completion_ready.rst
9,2026-12-26,9c27a9b,make signoff: tree; repairs; global route (global-route estimate); detailed route not finished,2,87171,128684,261.36 x 196.02,62,-359.7,-70.0,-44.9,-76.2,0,not run,runs/009_full_pass.rst
10,2026-12-26,9c27a9b,detailed route of run 9's global-route database; first pass only,2,87171,128684,261.36 x 196.02,62,not run,not run,not run,not run,0,66542 router markers after the first pass,runs/010_detailed_route.rst
11,2026-12-26,9c27a9b,make grt: split clock gates; repairs; global route (global-route estimate),2,87171,105041,261.36 x 196.02,62,-40.9,-6.3,-8.5,-6.6,0,not run,runs/011_split_gates.rst
12,2026-12-26,9c27a9b,make signoff: detailed route; ECO in gen4; final; views; sign-off (flow's report on the final SPEF),2,87171,105225,261.36 x 196.02,65,-21.2,-0.61,0.0,-7.2,0,0 router markers; sign-off drc passes (114 of 567 windows),runs/012_first_signoff.rst
13,2026-12-26,9c27a9b,make signoff from an empty build: synthesis to ECO in gen4; final; views; sign-off (flow report on the final SPEF),2,87070,104550,261.36 x 196.02,65,-51.6,-13.38,0.0,-28.9,0,ECO left 1047 router markers (569 shorts); sign-off drc passes (114 of 567 windows),runs/013_clean_signoff.rst
14,2026-12-27,9c27a9b,make signoff from an empty build: synthesis to detailed route; ECO in gen4 not finished (flow report at global route),2,87070,107493,261.36 x 196.02,62,-87.1,-33.76,0.0,-13.3,0,0 router markers after detailed route; ECO reroute not finished,runs/014_memory_and_reroute.rst
15,2026-12-27,9c27a9b,"make signoff from the tree stage (synthesis to placement from run 14, same inputs): ECO with repairs, a route of the whole design and threshold voltage swaps; final; views; sign-off",2,87070,109383,261.36 x 196.02,66,0.0,0.0,0.0,-4.8,0,"0 router markers after both detailed routes; sign-off drc fails M7.W.2 (126, power straps); lvs 216 open nets from the swap step",runs/015_eco_reroute_and_swaps.rst
16,2026-12-27,9c27a9b,"make signoff from an empty build on 273ae2c (M7 straps 0.544 um at 1.6 um): synthesis to GDS, views and sign-off to its verdict",2,87070,109351,261.36 x 196.02,66,0.0,0.0,0.0,-7.1,0,"0 router markers after both detailed routes; sign-off drc and lvs pass (114 of 567 windows), routing no open net",runs/016_clean_signoff.rst
17,2026-12-28,b06d165,"make signoff from an empty build on b06d165 (RTL after the freeze, new grid, own clk_core trunk, scan_en tree): synthesis to global route, stopped in the second pass of detailed route",2,94803,117985,261.36 x 196.02,64,-231.1,-417.9,0.0,-35.2,0,"51,199 router markers after the first pass; stopped at 37,853 in the second; no ECO, final or sign-off",runs/017_store_timing_at_route.rst
18,2026-12-28,e9439ac,"make signoff from an empty build on e9439ac (RTL of d185d2d, global-route repair of 1363ed9): synthesis to global route, stopped in the ninth pass of detailed route",2,95924,118770,261.36 x 196.02,65,-146.8,-148.5,0.0,-29.9,0,"54,266 router markers after the first pass, 484 after the ninth (480 Rect Only on M4 and M5 at the trunk's double-width wires); stopped; a trial of cd7a81b's rule on its global routes routed to 0 markers",runs/018_trunk_rect_only.rst
20,2026-12-29,6a6f2c1,"make signoff from an empty build on 6a6f2c1 (RTL before the limit hold, trunk rule of cd7a81b): synthesis to global route, stopped at the start of detailed route when the RTL changed",2,95924,119459,261.36 x 196.02,65,-135.75,-147.8,0.0,-87.2,0,"not run (stopped at the start of detailed route); hold -87.22 ps is shift at FF, -21.85 ps gen4, -34.16 ps gen3",runs/020_shift_hold_at_route.rst
21,2026-12-29,989e91e,"make grt FLOW_THREADS=12 from an empty build on 989e91e (limit hold with its own ring copy, flush handshake reset mend, credit count reset): synthesis to global route, stopped by the stage on 5 gcells of overflow after its hold buffers",2,97616,124417,261.36 x 196.02,65,-180.26,not reported,not reported,-96.2 before the stage's hold repair,5 gcells over by one track,"not run (no database written after global route)",runs/021_overflow_at_clock_mux.rst
22,2026-12-29,37f6950,"make signoff FLOW_THREADS=12 ROUTE_THREADS=14 SIGNOFF_JOBS=13 on 37f6950 (SLVT in the repairs, full route after a congested incremental route), from the tree stage's repairs with run 21's stages through stitching (same inputs): through global route and two passes of detailed route, stopped in the third",2,97616,123492,261.36 x 196.02,68.8,-154.00,-74.14,0.0,"-80.16 in shift, -54.60 in gen4 (global-route estimates)",none by the router; its report lists 3 gcell edges over by one track,"stopped in detailed route, 7,657 router markers after the second pass; no routed database",runs/022_slvt_repairs_and_full_reroute.rst
23,2026-12-30,10ac412,"make signoff FLOW_THREADS=12 ROUTE_THREADS=12 SIGNOFF_JOBS=13 on 10ac412 from an empty build (reset-qualified assertions, synthesis without assertions): through global route; detailed route killed for want of memory at 12 threads, then stopped in the second pass at 10",2,97322,122698,261.36 x 196.02,69.3,-188.52,-29.15,0.0,"-15.88 in shift, -7.04 in gen4 (global-route estimates)",none by the router; its report lists 2 gcell edges over by one track,"in detailed route at this record, 51,928 router markers after the first pass",runs/023_head_rtl_signoff.rst
24,2026-12-30,a6b3a7d,"make signoff FLOW_THREADS=12 ROUTE_THREADS=12 SIGNOFF_JOBS=13 on a6b3a7d from an empty build (global route ends on its last repair when its incremental route is over by one track on at most 8 gcell edges): through global route; detailed route killed for want of memory at 12 threads, then stopped in the second pass at 10",2,97322,122698,261.36 x 196.02,69.3,-67.46,-22.21,0.0,"-63.56 in shift, -28.15 in gen4 and gen3 (global-route estimates)",2 gcell edges over by one track after the last (incremental) route,"50,209 router markers after the first pass (10 threads); no routed database",runs/024_accepted_overflow.rst
25,2026-12-30,f544dce,"make signoff FLOW_THREADS=12 ROUTE_THREADS=14 SIGNOFF_JOBS=13 from an empty build on the inputs of a6b3a7d, ECO_MODES= (threshold voltage swaps alone), with the fillers (cedfa73) and the swap stage's replies (5d7db03) mended during the run: synthesis to GDS, views, sign-off to its verdict, own checks and hand-off",2,97322,122698,261.36 x 196.02,69.3,-34.44,-0.64,0.0,"-30.06 at FF in shift, -5.71 at FF in gen4 and gen3 (final layout)","2 gcell edges over by one track after the last (incremental) global route, routed by the detailed router","0 router markers (50,209 after the first pass, 7 passes); sign-off drc fails M6.W.3 (5) and M7.W.3 (2); SIGNOFF FAIL (21 passed; failed crossings, ir, drc, clocks; open slack, electrical)",runs/025_swap_eco_signoff.rst
26,2026-12-31,c0fc8d6,"make signoff FLOW_THREADS=12 ROUTE_THREADS=14 SIGNOFF_JOBS=13 on c0fc8d6 from run 25's build, which kept every stage through the fillers: the ECO with its modes (gen4, shift), load buffers on the mux's clock sources, the trunk rule's widths at the minimum, a second global and detailed route of every net, swaps, views, sign-off to its verdict, own checks and hand-off",2,97322,123226,261.36 x 196.02,69.4,-143.55,-20.37,0.0,"-14.78 at FF, -2.61 at TT in every mode (1 endpoint, final layout)","none in the ECO's global route","0 router markers (53,867 after the first pass, 6 passes); sign-off drc passes; SIGNOFF FAIL (24 passed; failed clocks; open slack, electrical)",runs/026_eco_signoff.rst
27,2026-12-31,b843503,"make signoff FLOW_THREADS=12 ROUTE_THREADS=14 SIGNOFF_JOBS=13 on b843503 from an empty build on a machine about twice as slow (trunk at the minimum width), with f5bbc82's ECO scripts checked out before the ECO stage: synthesis to detailed route and fillers, then the ECO's gen4 session; no verdict in the session",2,97322,122697,261.36 x 196.02,not measured,-136.64,-67.28,0.0 (global-route estimates),"-52.04 in gen4 and gen3, -57.72 in shift (global-route estimates); -41.93 on the route stage's extracted wires before the ECO","3 gcell edges over by one track after the last (incremental) global route, routed by the detailed router","0 router markers (51,357 after the first pass, 6 passes); sign-off drc not run",runs/027_clean_route.rst
