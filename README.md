# Murrelet-RSE

Murrelet-RSE is the receive frame reassembly and scatter engine of a USB4 host interface. It takes transport-layer packets from the router's host adapter on a 128-bit valid/ready link, reassembles the frames of 64 receive rings into 64-byte lines, and writes them into host buffers as a 256-bit AXI4 write master. Descriptors arrive on a credit-based fill link and buffer completions leave on a completion link. It is one flat ASAP7 block, `murrelet_rse`, with 20 SRAM macros, to be closed at 1.0 GHz in Gen4, 500 MHz in Gen3 and in scan shift on one layout.

![Final layout of run 16: line macros along the north edge, arrival logic (blue) between them, store (green), write crossing and AXI writer (orange) by the east edge, registers (purple)](runs/final_016.png)

The design is not signed off. Run 16 (`runs/016_clean_signoff.rst`) is the last `make signoff` seen to its verdict (273ae2c, empty build, 3 h 59 min at `FLOW_THREADS=14 ROUTE_THREADS=14 SIGNOFF_JOBS=13`): `SIGNOFF FAIL` (24 passed; slack and electrical open), with setup met at every corner in every mode, hold at FF 7.1 ps short (40 endpoints in gen4), slew over the limit at 37 pins at SS, and a static IR drop at SS of 3.39% on VDD. Its figures are in `runs/signoff.csv`.

Run 17 (`runs/017_store_timing_at_route.rst`, `make signoff` from an empty build on b06d165) is the first whole run of the RTL changed after its freeze, the new grid and the own clk_core trunk. It was stopped in detailed route: at global route gen4 setup missed by 231.1 ps (TNS -417.9 ns) at 4,579 endpoints, half of them clock gate enables behind the list manager's late take and the rest mostly the line limit's counts behind the grant's fit compare. 1d29bb7 and d185d2d take both off those paths without changing any output, and b615d98 names the scan_en tree's nets apart from their buffers. A trial of d185d2d through global route gives -290.7 ps before the stage's repair and -315.8 ps after its hold buffers and second route: the design needs 24% more global-route wire than run 16 on the same outline, the trunk leaves about 55 ps of skew against gated registers, and the stage did not repair the nets that its second route loads; with that repair (1363ed9) the same trial reports -146.8 ps (TNS -148.5 ns). No whole run has these changes yet.

Run 18 (`runs/018_trunk_rect_only.rst`, `make signoff` from an empty build on e9439ac) matched that trial through global route (-146.8 ps, TNS -148.5 ns, no overflow) and was stopped in detailed route: after nine passes 484 markers were left, 480 of them Rect Only on M4 and M5, where the own trunk's wires of double width meet the narrow pin accesses of its 631 loads (every signal layer of the kit takes only rectangles). cd7a81b keeps the trunk's double spacing on M4 to M7 and doubles its width on M6 and M7 only; the same detailed route on run 18's global routes with that rule reached 0 markers in 70 minutes (trial). No whole run has reached its verdict on the changed RTL.

Since run 16 the design changed in ways that no whole run has seen to its verdict, each judged at the stage that shows it:

- RTL, after its freeze at 9c27a9b, each change with the failing case or report that called for it: the line limit's claim (review row T1; two bench cases that fail on the frozen RTL), a claim's need counted in host lines (review row U2 of a fresh review of that change, whose other nine rows were wording), the limit hold, under which a ring at its line limit holds the link until its descriptors catch up and is discarded only after a wait of 4,096 cycles without one (3f147ea; the case `backlog_reset_limit`, which fails before it), register slices on the AXI W, AW and B channels so that `axi_wready`, `axi_awready` and `axi_bvalid` load a few flops (`make check_ports` on run 16: setup -76.4, -44.2 and -38.8 ps against the partner), and the timing changes of the store and list manager above (4559dab, 1d29bb7, d185d2d).
- The power grid (M8 and M9 straps 2.0 um wide, M8 aligned to the bump rows, M6 at 3.6 um pitch): 2.55% on VDD and 2.19% on VSS at SS by `scripts/grid_trial.tcl` on run 16's layout and powers.
- An own clk_core trunk (64 equal-count taps, mux cells grouped at the root, wide-wire rule): 548.9 ps and 80.6 ps at the tree stage on run 16's placement, against 555.9 ps and 103.9 ps for run 16's tree there. On run 17's global routes two taps on one path differ by 58.7 ps, so the trunk is not balanced on real wires.
- The scan_en tree around the timing-driven placement (b06d165, b615d98): placement in 1,178 s at 12 threads in run 17 (1,588 s at 14 in run 16).
- The own checks: the outline is fixed from the specification's table, the clk_core chains must be balanced within 1%, the final netlist must stay within the planned 110,000 cells, and the partner's clock sits at its target at SS and at the target scaled by the block's own FF/SS insertion ratio at FF.
- A repair on the final wires (`make eco_swap`, threshold voltage swaps only, every wire kept) after the ECO's second route: on run 16's routed database hold at FF from -7.14 ps (40 endpoints in gen4) to -1.22 ps (7), slew over the limit at SS from 37 pins to 13, setup unchanged, in single-corner sessions that reproduce sign-off's figures.
- The trunk's rule (cd7a81b): double spacing on M4 to M7, double width on M6 and M7 only, after run 18's Rect Only markers.
- `make handoff`, the rate switch on the final netlist in `make signoff` (`runs/rate_switch.rst`), the bench's rate case with host writes in flight at every switch, and CI in parallel lanes.

Every miss stands in `signoff/pending` with its figure. Each figure below names the run or commit that gave it, and the runs are recorded in `runs/`.

## Targets and results

| Target | Required | Measured | Source |
| --- | --- | --- | --- |
| Function | every bench run passes | 12 of 12 runs (19 items) pass with the limit hold, among them `backlog_reset_limit`, one ring of 1,500 back-to-back 13-byte frames at the reset limit of 128 with every frame written and no discard, which fails on 6a6f2c1 at its first wrong host byte (1,997.6 ns); before the hold, 12 of 12 runs passed with the latency assertion of `rse_arrival`, the line limit's assertions and the one-ring assertions of the release and grant selects on, and every output checked against the rising edge of its own clock, and the limit run at ring 3 of review row T1 failed on the frozen RTL | `signoff --only lock,design,bench,coverage,mutants -j 8` on 067c804 (19 of 19 items); `signoff --only lock,design,bench -j 2` on 969bfe3 |
| Throughput | at most 17 cycles per 256-byte packet | 17.0 (`bench_packet_cycles`), also 17.0 with 100 ns B latency and credits; the W channel moves one beat per clk_host cycle after each host stall (`wrun 64`) | 54cf9f3 |
| Mutants | 85% of 30, 70% of 20 in control logic | 28 of 30 (93.3%) and 18 of 20 (90%) caught, one more of each proved equivalent by the command; survivors in Open items (17bbc5f, before the limit run caught four more: 27 of 30 and 15 of 20) | 067c804 |
| Coverage | 90% of lines and branches | 99.4% of lines (1,707 of 1,717), 99.0% of branches (718 of 725), nothing excluded; the limit hold's queue is covered by the limit run | 067c804, and in CI |
| Protocol models | no error, under 5 minutes each | message model with the limit hold 2,871,258 states in 237 s, pipeline model 598,145 states in 16 s (`make model`, four threads, on d2642e4); at two threads beside other work the message model took 378 s (the rule that discards every header at the limit loses a frame of an answering ring after 14 states, and a frame buffer of 5 or 6 entries leaves the link closed behind a stopped ring); before the hold 3,301,132 states in 222 s on three threads; pipeline model 598,145 states | rumur on two threads with the committed constants of `model/murphi/messages.m`; `make model MODEL_THREADS=3` on 2029faa |
| No unknown control output after reset | none | none in 8,000 clk_core cycles on the RTL, and none in 3,000 on the synthesis netlist with every flop, latch and macro word starting unknown (0 errors to 1,523.5 ns, 36 s); the synthesis netlist of d2642e4 (the RTL of 1e0c169) failed (axi_bready unknown from 25.27 ns, cl_valid from 29.0 ns) | `scripts/xcheck.sh` and `scripts/xcheck.sh --netlist` on the synthesis netlist, in CI and `make signoff`; netlist figures on d9a4ab3 |
| Beat to open-line store | within 7 cycles | at most 7 cycles (6 without a configuration access), held by an assertion in `rse_arrival`; the forward run sends the case of review row T2 | `signoff --only bench` on a1ba530 |
| Setup at SS, gen4 | slack 0 at sign-off (about -50 ps at placement) | run 16: met in sign-off's timing of the final layout (+0.2 ps); -94.9 ps (TNS -27.1 ns) on the routed database before the ECO, -65.7 ps on the ECO's new routes, met after 92 threshold voltage swaps; -63.6 ps at global route; -46.0 ps at placement. Run 17 (b06d165): -51.2 ps at placement, -96.4 ps after the tree's repair, -231.1 ps (TNS -417.9 ns) at global route, then stopped. d185d2d: -35.9 ps at placement, -49.0 ps after the tree's repair, -315.8 ps (TNS -309.8 ns) at global route (trial), -146.8 ps (TNS -148.5 ns) with the stage's last repair of 1363ed9, and the same in run 18 (e9439ac). Run 21 (989e91e, the limit hold and the reset mend): -43.24 ps (TNS -0.55 ns) at placement, -84.23 ps after the tree's repair, -180.26 ps at global route after its hold buffers, worst at clock gate enables, where the stage stopped on overflow | run 16; run 17; d185d2d by trial; run 18; run 21 |
| Setup at SS, gen3 | slack 0 | met on the final layout | run 16 |
| Hold at FF | slack 0 | -7.1 ps in gen4, gen3 and shift at `u_store.u_drain.returning[48]` to the SI pin of `u_store.release_select[48]`, 40 endpoints in gen4 (82.2 ps in all), 33 in gen3 and in shift, on the final layout; met at SS and TT; 4,451 hold buffers in gen4 and 2,158 in shift at the tree stage, then the ECO's repairs in gen4 and shift (360 and 182 new cells) before its second route | run 16 |
| Shift mode | slack 0 | setup met; hold -7.1 ps at FF, met at SS and TT | run 16 |
| Skew 80 ps, insertion 380 ps (clk_core) and 350 ps | | clk_core 517.7 ps and 102.5 ps at SS in gen4 (515.7 ps in gen3, 479.2 ps in shift, skew 102.5 ps in each), 325.1 ps and 71.8 ps at FF; clk_host 275.5 ps and 31.9 ps (303.9 ps in shift); pclk 158.9 ps and 8.3 ps (`make check_clocks` on the final layout and SPEF); sign-off's clocks check passes. The own trunk of 9621bfe gives 548.9 ps and 80.6 ps at SS in gen4 at the tree stage on run 16's placement (placement estimate), against 555.9 ps and 103.9 ps for run 16's tree there | run 16; 9621bfe at the tree stage |
| Port timing with the partner's insertion delay | slack 0, with the partner's clock at its target at SS and at the target scaled by the block's FF/SS insertion ratio at FF | setup at SS misses at `axi_wready` (-76.4 ps), `axi_awready` (-44.2 ps) and `axi_bvalid` (-38.8 ps), hold at SS at `dl_data[5]` (-17.6 ps), hold at FF at 58 `tl_data` inputs and `dl_data[97]` (worst -7.0 ps), where the block's clk_core tree is later than the partner's (238.6 ps at FF); every output passes (run 16's layout and SPEF, `make check_ports` of 7073a4d). The W, AW and B slices since then take the three AXI inputs to 5, 4 and 4 flops on the synthesized netlist, not yet measured on a layout. R9 setup against the mean clock arrival 266.7 ps to `axi_wdata`, 287.7 ps to `axi_wstrb`, 209.1 ps to `dl_ready` and 317.5 ps to `cl_data` | run 16 |
| SLVT share | at most 28% of cells | 0.1% of 109,331 cells on the final layout (96,133 LVT, 13,106 RVT and 92 SLVT in the netlist) | run 16, `scripts/check_floorplan.py` |
| Starting utilization | 56% at RTL freeze | 55.9% at the floorplan, 66.0% on the final layout; the outline stays fixed as the RTL grows | run 16 |
| Outline | 4:3, long side west to east, fixed at RTL freeze | die 270.00 x 202.50 um (54,675 um2, the locked goal), core 261.36 x 196.02 um, taken from the flow's settings and checked against the specification's outline table by `scripts/check_floorplan.py` | run 16 |
| Pin edges | router links west, AXI east, APB, clocks and scan south | as required, checked by `scripts/check_floorplan.py` | run 9 |
| Scan chains | 8, none across a domain, the clk_core chains within 1% of each other | 8 chains, none across a domain, stitched along the tree's leaves; the six clk_core chains hold 4,420 to 4,441 flops (0.47% apart), the longest shifting in 44.4 us at the scan_clk period; all 8 shift intact on the final netlist (4,641 cycles). Run 18 (e9439ac): 4,572 to 4,595 flops in clk_core (0.50% apart), 1,168 in clk_host and 85 in pclk, all 8 intact in 4,795 cycles on its stitched netlist | run 16, `scripts/check_floorplan.py`, `scripts/scan_shift.py`; run 18 |
| Signal layers | M1 to M7, M8 and M9 for power | M2 to M7 for signals, set in the flow; global route without overflow, detailed route to no markers (1,009,246 um, 1,342,025 vias), and the ECO's route of the whole design to no markers again (1,013,226 um, 1,352,992 vias); sign-off's routing check finds no open net, and LVS passes. Run 18 (e9439ac): global route without overflow (1,545,773 um), detailed route stopped at 484 markers after nine passes (480 Rect Only on M4 and M5 at the trunk's double-width wires); with cd7a81b's rule the same route reached 0 markers (trial on run 18's global routes) | run 16; run 18 |
| Static IR drop | within 3% per rail, at SS (0.63 V) like every target | 3.39% on VDD (21.4 mV, at the north-west line macro) and 2.82% on VSS on run 16's layout (`signoff run --only power,ir` with `power.corner` SS); the grid of 955db8b gives 2.55% and 2.19% on the same layout and powers (`scripts/grid_trial.tcl`, which reproduces the sign-off figures of the old grid), not yet in a whole run | run 16; 955db8b by trial |
| Size | about 87,000 synthesized and at most 110,000 final cells as planned (synthesized ceiling 100,000) | 87,070 synthesized and 109,351 in the final netlist (run 16); 95,924 synthesized at d185d2d (28,750 flops, 886 clock gates) with the line limit's claim, its need in host lines and the per-ring tests of 4559dab and d185d2d, 98,028 at 3f147ea (28,927 flops, 891 clock gates) with the limit hold, 112,378 cells at its stitched database (CI rehearsal) and 117,985 at run 17's global route (118,770 at run 18's), over the planned 110,000 before any repair | run 16; run 17; run 18; d185d2d in CI |
| Rate switch | no beat lost or duplicated, no clk_core pulse under 0.5 ns | the bench's rate run passed on run 16's final netlist in sign-off's gatesim, with no write open at its switches; the rate case of 45f4817 switches with 11, 21, 26 and 15 AXI writes open and passes on the RTL; the pulse bench gives 0.500 ns high and low through both switches with 17 and 9 writes open, on the RTL and on run 16's final netlist (`runs/rate_switch.rst`) | run 16; 45f4817 on the RTL |

Every figure of a run is in `runs/runs.csv`, with a record of each run in `runs/`. Each check that still fails stands in `signoff/pending` with its figure. A row of an own check begins with the items that it covers in brackets, under the names that the check gives them in its last line (`[planned_cells]` under `layout`). CI and `make signoff` count a failed own check as open only when that line is in its log and the row under the step's key lists every item in it. Any other failure, a crash, a missing argument or an unparsed line among them, fails the step. The block is flat, so flat timing across a hierarchy does not apply.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file, top `murrelet_rse` |
| `tb/` | self-checking testbench, and the project's models of the SRAM macros in `tb/ram/` |
| `model/` | Python reference model, case generator and the Murphi protocol models |
| `tests/` | generated bench vectors, the bad inputs that the project's own checks must reject, and the X-check bench |
| `constraints/` | one SDC for each mode (gen4, gen3, shift) |
| `flow/` | Yosys and OpenROAD scripts, one for each stage, and `flow/flow.mk` |
| `scripts/` | the project's own checks, the layout picture, the grid trial and the CI driver |
| `signoff/` | sign-off configuration, the locked limits and `signoff/pending`, the open items with their figures |
| `doc/` | specification, interface, design review, protocol models and integration notes |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, all used where they are installed. `make model` also needs rumur (Debian package `rumur`).

## Commands

| Command | What it does |
| --- | --- |
| `make ci` | the test command, run by `.ci/run` once it has installed what is missing of the Debian packages and the `klayout` Python module that CI uses: sign-off of lock, design, bench, coverage and mutants, the four-state reset check, the rate-switch pulse check, the flow through placement with the four-state reset check on its synthesis netlist, `signoff run --early` and the floorplan check on the placed database, the clock tree and scan stitching with the chain check (`make check_chains`) and the scan shift simulation, and the bad input of each of the project's own checks |
| `make signoff` | everything from a clean checkout: the flow to GDS and the views, `signoff run --record`, the feed points under the bumps compared with `signoff/bumps.toml`, and the project's own checks on the final layout (`scripts/signoff.sh`, whose own checks run one after another beside the sign-off command) |
| `make bench` | sign-off of lock, design and bench alone |
| `make place` | synthesis, floorplan, power grid, scan flop swap and placement into `build/flow/` |
| `make stitch`, `cts`, `grt`, `route`, `eco`, `final` | the later stages: the clock trees, the chains stitched along the tree's leaves, the repairs in gen4, shift and gen3, global route with repairs, detailed route, the ECO on the routed database (extracted parasitics, repairs in each mode of `ECO_MODES` in turn with 10 ps of setup margin, then every signal net routed again: global route in `flow/eco_route.tcl` and the route stage's detailed route, and last gen4 setup on the new routes' extracted parasitics repaired by threshold voltage swaps alone, SLVT included, which keep every wire: chosen in `flow/eco_vt.tcl` and made on the routed database in `flow/eco_vt_apply.tcl`), and the final database with GDS, LEF, netlist and SPEF |
| `make views` | Liberty for each mode and corner and the SDC as read, beside the final stage's files in `build/flow/views/` |
| `make handoff` | the hand-off folder `build/handoff/`: GDS, abstract LEF, netlist, SPEF of each corner, Liberty and SDC of each mode at SS and FF, the pin table, and a manifest with each file's checksum and origin, every view read back once by the tool that consumes it |
| `make check_layout` | the floorplan check on the final layout, with the chains and the SLVT share |
| `make check_clocks`, `check_ports` | insertion delay and skew of each tree, and port timing with the partners' insertion delay (`TIMING_DB`, `TIMING_SPEF`); `*_bad` runs each on its bad input |
| `make rate_pulse`, `scan_shift` | the clk_core pulse check through a rate switch, and the scan shift simulation (`NETLIST` names a gate netlist) |
| `make bumps` | the supply feed points under the bumps, from the final database |
| `make xcheck` | the four-state reset check in Icarus, on the RTL and then on the synthesis netlist (`scripts/xcheck.sh --netlist [FILE]` checks any gate netlist) |
| `python3 scripts/bench_case.py CASE` | one case of `tests/cases/` on the sign-off bench, built alone with the sign-off command's Verilator flags |
| `make model`, `proof`, `proof_writer` | the Murphi protocol models; the proofs of `formal/` (outside CI): the write crossing's flush never sees a write half done, and the aligner change of a surviving mutant (byte enable 32 of the next line stuck at 1) reaches nothing but byte 32 of line pieces outside their range, each proof's planted fault or removed assumption failing; and the proof that the AXI writer with its channel slices matches, beat for beat, the writer before them |
| `make picture` | the layout picture above, from the placed database |

Each flow stage runs again when the content of one of its inputs changes, not its date, and the stage's hash file names its inputs as given to make, so a stage built with another `FLOW_DIR` counts as changed. `FLOW_THREADS` sets the threads of every stage, `ROUTE_THREADS` those of both detailed routes, whose peak memory hardly changes with them (45.6 and 47.3 GB at 14 threads in run 16, 46.6 and 47.7 GB at 10 in run 15); at 14 threads they took 50 and 47 minutes in run 16, against 76 and 81 at 10 threads in run 15. The routing stages run with jemalloc where it is installed (package `libjemalloc2`); the router's memory then varied between 5 and 33 GB through its first pass, but still peaked at 40.0 GB (run 10). In run 9 at 12 threads, placement took 37 minutes, the tree, stitching and the three repairs 24 minutes, global routing with its repairs 30 minutes, and the detailed router's pin access 13 minutes. In run 10 at 10 threads, pin access took 9 minutes and the first pass 113 minutes. In run 11 at 10 threads, placement took 44 minutes, the tree, stitching and the three repairs 22 minutes, and global routing with its repairs 14 minutes.

CI (`scripts/ci.sh`) runs three lanes side by side: the sign-off of the function (`signoff -j 4`), the small checks one after another, and the flow at `FLOW_THREADS=11`. When placement is done, `signoff run --early` (`-j 10`, since f1c353b; 199 s on run 18's placed database against 363 s at `-j 6`), the floorplan check, the unmatched-SDC case and the clock tree with stitching run together, and the chain check and both scan shift simulations follow the stitch. The scan shift check simulates each chain on the cone of its own `scan_out`, four at a time (4067f86): 60.5 s on run 18's stitched netlist against 268.3 s for the whole shift cone, with the same result. Each step writes `build/ci/NAME.log`, and the summary gives each step's verdict with its start and end, and the last lines of the log of every step that failed. A clean clone of 6c5eeec with an empty HOME ran CI in 49 min 34 s, at a mean load of 15 on the 15 cores with other work on the machine: placement 2,067 s, the function checks 976 s beside it, and the tree, stitching and scan shift 515 s after it. The last run with the steps one after another (9634f3a) took 52 min 23 s, 27 min of it placement. A clean clone of 54cf9f3 with an empty HOME took 4,726 s at a load of 11 to 33 with other work on the machine (placement 4,250 s): 13 passed and 3 failed, the chain check on the planned size (now listed as `layout`) and both scan shift simulations, whose netlist had a net and an instance of one name from the new trunk; with the nets renamed (8edfd87) the tree, stitching and the scan shift simulation were run again on that clone and pass (8 chains, 4,786 shift cycles). A clean clone of 6d2aa28 with an empty HOME ran CI in 1,763 s (29 min 23 s) with nothing else on the machine: synthesis to placement 1,272 s, the function checks 870 s beside it, `signoff run --early` 376 s and the scan shift simulations 328 s after the 162 s stitch; 15 passed and the chain check is open. Before it, a clean clone of d185d2d ran in 1,892 s (31 min 32 s) with a flow trial at 4 threads on the machine: 15 passed and the chain check is open on the planned size (112,378 cells at the stitched database); synthesis to placement took 1,308 s (placement 947 s of it with the scan_en tree of b06d165), the function checks 843 s beside it, `signoff run --early` 456 s and the scan shift simulations 386 s after the 197 s stitch. A clean clone of f1c353b with an empty HOME ran CI in 1,838 s (30 min 38 s) with run 18's detailed route and then a routing trial at 14 threads on the machine (load average up to 24): 15 passed and the chain check is open; placement took 1,531 s of it under that load, where run 18's synthesis to placement took 833 s, and everything after placement 307 s (about 490 s in the rehearsal of 6d2aa28). CI has not been timed on an idle machine since, and still misses its 20-minute aim in every recorded run. Before the scan_en tree, most of the stage was the first timing-driven repair inside global placement on one thread (1,500 s of 2,303 s on the scan database of run 16 at 3 threads).

## Open items

- Run 16 is the first `make signoff` seen to its end from an empty build on one commit (273ae2c). Runs 13 to 15 each fell short of that: run 13's machine was replaced before its verdict, run 14 stopped in the ECO, and run 15 began at the tree stage with its checkout moved after the route stage.
- No whole run has reached its verdict on the changed RTL. Run 17 was stopped in detailed route (51,199 markers after the first pass, against 37,438 in run 16), run 18 in its ninth pass (484 markers, 480 Rect Only on M4 and M5 at the trunk's double-width wires, fixed by cd7a81b's rule in a trial on its global routes), and run 20 after global route, when the limit hold changed the RTL. The RTL with the limit hold and the flush handshake's reset mend has been through global route by trial only (run 21), which stopped on five gcells of overflow at the clock mux after its 3,693 hold buffers, with gen4 at -180.26 ps at the clock gates' enables. So the new grid's IR drop, the trunk's insertion and skew, the AXI slices' port timing and the limit hold's timing are unmeasured on a routed layout.
- Global route misses gen4 setup by about 300 ps on d185d2d (trial). The line limit's per-ring state and its broadcast values need 24% more global-route wire than run 16 on the fixed outline, the trunk's taps differ by up to about 60 ps on global-route wires, and the global-route stage reported after a second route without repairing the nets that it loaded (repaired since 1363ed9: -146.8 ps on the trial of d185d2d). The first two need their own changes, judged at global route, before the next whole run.
- A repair stage with new cells on the routed database (hold cells at FF endpoints, `repair_design` on the slew misses, an incremental route of only the touched nets) was tried and is not in the flow: on run 16's database it chose 7 hold cells and 2 buffers, and its detailed route of 18 nets used far more than 14 GB, the limit it was tried under, and was stopped before it ended.
- The ECO takes the wires off every signal net after its repairs and routes the whole design again with the route stage's script (run 14's reroute of only the touched nets ran out of memory and stopped twice on DRT-1231), then repairs gen4 setup on the new routes by threshold voltage swaps alone. Hold and slew on the new routes are not repaired again, and the 10 ps setup margin of the repairs does not hold on the new wires (-65.7 ps in run 16, -59.0 ps in run 15, both cleared by the swaps).
- The swaps are made on the routed database in a session of their own (5437f8e), which fails if a net has no wires, and the final stage fails on any signal net without wires (5a03197); in run 16 both held, every net kept its wires and LVS passes. In run 15 the swaps had taken the wires off 216 nets.
- The static IR drop at SS, 0.63 V, misses the 3% limit on VDD: 3.39% (21.4 mV) at the north-west line macro `u_arrival.u_context.u_ram_masks`, 2.82% on VSS, on run 16's layout (`signoff run --only power,ir` with `power.corner` SS). Run 16's own sign-off ran the drop analysis at the typical corner, the command's default (2.80%, a pass); the targets are all at SS, so the configuration now sets the corner, and at 0.63 V the locked SRAM powers draw more current. The grid's vertical M7 straps are 0.544 um at 1.6 um pitch since 273ae2c (1.568 um at 4.0 um broke M7.W.2 in run 15), which raised the drop at the typical corner from 2.48% to 2.80%. `scripts/grid_trial.tcl` rebuilds the grid on a final database with other M7 straps and gives the drop at the same feed points (2.80% for this grid on run 15's layout at the typical corner). The grid needs more metal or vias on the path to the corner macros.
- Hold misses by 7.1 ps at FF in every mode (40 endpoints in gen4, 82.2 ps in all), worst at `u_store.u_drain.returning[48]` to the SI pin of `u_store.release_select[48]`, then inputs such as `tl_data[2]`; the ECO's hold repair met them before its second route. Setup is met at every corner on run 16's layout.
- Slew is over 0.32 ns at 37 pins at SS on run 16's layout (worst `place12179/A`, 0.384 ns), 23 at TT and 42 at FF (test enable pins of `u_arrival.u_ingress.spare_data`, 0.342 ns), against 6 at SS in run 15. The clock port buffers and the tree stage's sink buffers pass sign-off's clocks check.
- In gen4 and gen3 the eight chain heads' SI paths from `scan_in` keep a bound of one scan_clk period, and sign-off's constrained check passes on run 16's layout.
- The clk_core tree misses its 380 ps insertion delay and 80 ps skew at SS (517.7 ps and 102.5 ps, run 16). The own trunk of 9621bfe brings the skew to 80.6 ps at the tree stage but the insertion only to 548.9 ps there; most of the insertion lies in the mux, the trunk and the gate levels, and it has not been through a whole run.
- The final netlist of run 16 has 109,351 cells against the planned 110,000. The line limit's claim and its need in host lines, and then the limit hold, raise the synthesized count from 87,070 (run 16) to 97,616 on 9fd3a2a, under the 100,000 ceiling. Its stitched database already holds 114,134 cells at a placed utilization of 68.0%, the top of the band, so the planned size is missed and the later stages' cells will take the utilization over the band (`layout` in `signoff/pending`).
- Three constant flops that synthesis removes (bit 0 of the close status stages) are listed under `[[retimed]]`, and 8 of the 18 `queue_status` bits behind them never changed in the rtl check's random runs, so they rest on the bench alone. Four crossings are listed as scheme other, which sign-off does not verify: `scan_out` in gen4 and gen3, the clock mux's control flops that `clk_rst_n` clears directly, and the last stages of the core and host reset synchronizers.
- The core and host reset synchronizers fork after their second stage into the internal last stage and the port copy (`port_released`). The two copies can disagree for a cycle only when the second stage is itself unresolved, so they have the protection of a two-stage synchronizer against each other. The assertion in `rse_reset_sync` checks their agreement in simulation only, and sign-off's reset check does not accept the fork, so both are listed as scheme other.
- Two frames of one ring waiting for descriptors at once, and claims with lines written in pieces across frames, still count high (review rows U2 and U6).
- The message model with the limit hold is cut down to run within its 300 s (237 s in `make model` on d2642e4): it has no split first line, takes no packet behind the hold and gives ring 1 one host buffer.
- The bench runs take close to the 40 s that sign-off advises for gatesim and mutants (42 s at `-j 8` on 17bbc5f, 38.7 s at `-j 2` on the limit run's extension in 067c804), because every hold that a case waits out costs 4,196 ns of simulated time.
- Mutants that survive on 067c804 (28 of 30 and 18 of 20 caught), and why no test at the ports catches them. Four survivors of 17bbc5f in the store (a grant that keeps its claim's tail, the shadow room's reset inverted, a ring's shadow cleared in every cycle, a first entry counted beside a free cached descriptor) are caught by the limit run, which now bounds the port wait to 100 cycles in its sections without a hold. The aligner's byte enable 32 of the next line stuck at 1 (`rse_aligner.sv:94`): `make proof` shows that the change reaches no flop but byte 32 of the open lines, the line queue and the line output (`formal/cone.py`), and that byte 32 of a line piece then differs only outside the piece's range, from a reset with the pipeline empty, for beats of at most 16 bytes at consecutive frame offsets (`formal/merge.sby`, abc pdr); a byte outside a piece's range gets no strobe, and the interface leaves such lanes undefined. `tables_ready` stuck at 1 in `rse_arrival`: `tl_ready` rises one cycle earlier after a core reset, in the cycle after the list manager first counts its free lines, which the interface allows (at most 300 cycles); no configuration access arrives earlier, since the register file sends one two cycles after initialization at the earliest. `!in_write` in the write crossing's flush: `make proof` (`formal/write_fifo.sby`) shows that no write is half taken once the flush has settled, given that the drain presents the upper beat of a two-beat write in the cycle after the lower one is taken. The streaming term of `head_new` in `rse_ingress`: a configuration access then goes only from an empty skid buffer, so under unbroken traffic it waits for a gap; the interface bounds neither the wait nor the packets that pass, and the forward run's `config_write_packets` rises from 69 to 201 (the rest of the stream) and passes.
- CI took 1,978 s (33 min) on a clean clone of e7f08f9 with an empty HOME, with the machine otherwise quiet but for run 21's global route (one to two threads), and 2,159 s on 9fd3a2a beside run 21's placement and tree (up to 12 threads): the function checks 1,045 s, synthesis to placement 1,668 s, then stitching and the chain, scan and bad-input checks to the end; 16 steps passed and the chain check was open on the planned size. CI of 6a6f2c1 on this machine passed in 1,124 s. CI of 1e0c169 took 3,049 s and failed at the chain check, on a placed utilization of 68.2% that `signoff/pending` did not list. Placement and the early run set CI's length against its 20-minute aim.
