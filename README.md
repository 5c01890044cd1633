# Murrelet-RSE

Murrelet-RSE is the receive frame reassembly and scatter engine of a USB4 host interface. It takes transport-layer packets from the router's host adapter on a 128-bit valid/ready link, reassembles the frames of 64 receive rings into 64-byte lines, and writes them into host buffers as a 256-bit AXI4 write master. Descriptors arrive on a credit-based fill link and buffer completions leave on a completion link. It is one flat ASAP7 block, `murrelet_rse`, with 20 SRAM macros, to be closed at 1.0 GHz in Gen4, 500 MHz in Gen3 and in scan shift on one layout.

![Run 26 final layout: line macros along the north edge, arrival logic (blue) between and below them, store (green), write crossing and AXI writer (orange) by the east edge, registers (purple), clock mux (red)](runs/final_026.png)

The design is not signed off. Run 26 (`runs/026_eco_signoff.rst`, `make signoff` on c0fc8d6, which kept run 25's stages through the fillers) ran the ECO with its modes, gen4 and shift, and routed the design a second time. Its verdict is `SIGNOFF FAIL` (24 passed; failed: clocks, on clock slew at 18 leaf registers; open: slack, electrical). crossings, drc and ir, which failed run 25, pass. Setup in gen4 is worse than run 25's (-143.55 ps against -34.44 ps), because the ECO's second global route sent nets that the repairs had not touched on detours; b58a76a keeps the route stage's guides for those nets, and no run has measured it yet. Run 27 (`runs/027_clean_route.rst`, b843503 from an empty build on a machine about twice as slow) reached 0 markers in detailed route (1,275,032 um) and began its ECO stage with f5bbc82's leaf clock step; it has no verdict, so run 26 is the last layout that reached one. Run 25 (`runs/025_swap_eco_signoff.rst`, threshold voltage swaps alone) is the run before run 26, and run 16 (`runs/016_clean_signoff.rst`, 273ae2c) the last on the RTL before the line limit's claim and hold.

## Targets and results

Each figure names the run or commit that gave it. The runs are recorded in `runs/`, and their figures are in `runs/runs.csv`. Every miss stands in `signoff/pending` with its figure.

| Target | Required | Measured | Source |
| --- | --- | --- | --- |
| Function | every bench run passes | 12 of 12 runs (19 items), among them `backlog_reset_limit`: one ring of 1,500 back-to-back 13-byte frames at the reset line limit of 128, every frame written and nothing discarded, and `resets`, which starts every flop at a random value and releases `clk_rst_n` 40 ns before the other resets | `signoff --only lock,design,bench,coverage,mutants -j 3` on c7f195f |
| Throughput | at most 17 cycles per 256-byte packet | 17.0 (`bench_packet_cycles`), also with 100 ns B latency and credits | 54cf9f3 |
| Mutants | 85% of 30, 70% of 20 in control logic | 28 of 30 (93.3%) and 18 of 20 (90%); the survivors are under Open items | c7f195f |
| Coverage | 90% of lines and branches | 99.8% of lines (1,713 of 1,717), 99.3% of branches (720 of 725), nothing excluded | c7f195f, and in CI |
| Protocol models | no error, under 5 minutes each | message model 2,871,258 states in 237 s, pipeline model 598,145 states in 16 s | `make model` on d2642e4 |
| No unknown control output after reset | none | none in 8,000 clk_core cycles on the RTL, and none in 3,000 on the synthesis netlist with every flop, latch and macro word starting unknown (0 errors to 1,523.5 ns) | `scripts/xcheck.sh` on c7f195f, and `--netlist` on the synthesis netlist of 10ac412 (runs 23 and 24); in CI and `make signoff` |
| Beat to open-line store | within 7 cycles | at most 7 cycles, held by an assertion in `rse_arrival` | every bench run |
| Setup at SS, gen4 | slack 0 | -143.55 ps (273 endpoints, TNS -20.37 ns) on the final layout, worst `u_store.u_lists.g_next[27].line_in` to the enables of one split clock gate, after the ECO had repaired it to -4.25 ps on the first routes; run 25, with swaps alone, -34.44 ps | run 26 |
| Setup at SS, gen3 | slack 0 | met on the final layout | run 26 |
| Hold | slack 0 | met at SS; -2.61 ps at TT and -14.78 ps at FF in each mode at one endpoint (`u_store.slot_size[1041]` to the scan input of `u_store.slot_size[704]`) on the final layout | run 26 |
| Shift mode | slack 0 | setup met, hold as above | run 26 |
| Skew 80 ps, insertion 380 ps (clk_core) and 350 ps | | clk_core insertion at SS 488.9 ps in gen4 (495.4 ps in gen3), skew 113.1 ps at SS, 76.8 ps at FF; in shift at SS clk_host 389.9 ps and pclk 362.7 ps, raised by a load buffer on `scan_clk` that a2fe08a no longer adds (run 25: 288.9 and 274.0 ps) | run 26, `make check_clocks` |
| Port timing with the partner's insertion delay | slack 0 | hold at FF misses at `axi_awaddr[54]` (-1.3 ps) and `axi_awaddr[18]` (-0.5 ps); every other port passes, `dl_ready` and the 26 other AXI outputs that missed on run 25's layout among them | run 26, `make check_ports` |
| SLVT share | at most 28% of cells | 2.7% of 123,206 standard cells on the final layout | run 26 |
| Starting utilization | 56% at RTL freeze | 55.9% at the floorplan (run 16); the outline stays fixed as the RTL grows, and run 24 is at 69.3% placed utilization at global route, over the band of 54 to 68% | run 16; run 24 |
| Outline | 4:3, long side west to east, fixed at RTL freeze | die 270.00 x 202.50 um (54,675 um2), core 261.36 x 196.02 um, checked against the specification's outline table | `scripts/check_floorplan.py` |
| Pin edges | router links west, AXI east, APB, clocks and scan south | as required | `scripts/check_floorplan.py` |
| Scan chains | 8, none across a domain, the clk_core chains within 1% of each other | 8 chains stitched along the tree's leaves: 4,600 to 4,614 flops in clk_core (0.30% apart), 1,170 in clk_host, 85 in pclk | run 24 |
| Signal layers | M1 to M7, M8 and M9 for power | M2 to M7 for signals; detailed route to 0 markers, 1,285,196 um; sign-off drc passes (run 25 failed M6.W.3 and M7.W.3 on the trunk rule's 64 nm wires; the ECO's route draws them at 32 nm, and since b843503 so does the tree stage) | run 26 |
| Static IR drop | within 3% per rail, at SS | passes on both rails (sign-off ir) | run 26 |
| Size | about 87,000 synthesized and at most 110,000 final cells as planned (synthesized ceiling 100,000) | 97,322 synthesized and 123,226 final cells, 69.4% placed utilization: the planned final size is missed | run 26 |
| Rate switch | no beat lost or duplicated, no clk_core pulse under 0.5 ns | the bench's rate case switches with 11, 21, 26 and 15 AXI writes open and passes on the RTL; the pulse bench gives 0.500 ns high and low on the RTL, and on run 16's final netlist (`runs/rate_switch.rst`) | 45f4817; run 16 |

CI and `make signoff` count a failed own check as open only when its verdict line is in its log and the row under the step's key in `signoff/pending` lists every item in it, in brackets at the start of its text. Any other failure, among them a crash, a missing argument or an unparsed line, fails the step. The block is flat, so flat timing across a hierarchy does not apply.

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
| `make stitch`, `cts`, `grt`, `route`, `eco`, `final` | the later stages: the clock trees, the chains stitched along the tree's leaves, the repairs in gen4, shift and gen3, global route with repairs, detailed route and then the fillers (`flow/fill.tcl`, a stage of its own), the ECO on the routed database (extracted parasitics, repairs in each mode of `ECO_MODES` in turn with 10 ps of setup margin, then every signal net routed again: global route in `flow/eco_route.tcl` and the route stage's detailed route, and last gen4 setup on the new routes' extracted parasitics repaired by threshold voltage swaps alone, SLVT included, which keep every wire: chosen in `flow/eco_vt.tcl` and made on the routed database in `flow/eco_vt_apply.tcl`; with `ECO_MODES=` nothing is repaired with new cells and nothing is routed again, and the swaps work on the route stage's wires), and the final database with GDS, LEF, netlist and SPEF |
| `make views` | Liberty for each mode and corner and the SDC as read, beside the final stage's files in `build/flow/views/` |
| `make handoff` | the hand-off folder `build/handoff/`: GDS, abstract LEF, netlist, SPEF of each corner, Liberty and SDC of each mode at SS and FF, the pin table, and a manifest with each file's checksum and origin, every view read back once by the tool that consumes it |
| `make check_layout` | the floorplan check on the final layout, with the chains and the SLVT share |
| `make check_clocks`, `check_ports` | insertion delay and skew of each tree, and port timing with the partners' insertion delay (`TIMING_DB`, `TIMING_SPEF`); `*_bad` runs each on its bad input |
| `make rate_pulse`, `scan_shift` | the clk_core pulse check through a rate switch, and the scan shift simulation (`NETLIST` names a gate netlist) |
| `make bumps` | the supply feed points under the bumps, from the final database |
| `make xcheck` | the four-state reset check in Icarus, on the RTL and then on the synthesis netlist (`scripts/xcheck.sh --netlist [FILE]` checks any gate netlist) |
| `python3 scripts/bench_case.py CASE` | one case of `tests/cases/` on the sign-off bench, built alone with the sign-off command's Verilator flags |
| `make model`, `proof`, `proof_writer` | the Murphi protocol models; the proofs of `formal/` (outside CI): the write crossing's flush never sees a write half done, and the aligner change of a surviving mutant (byte enable 32 of the next line stuck at 1) reaches nothing but byte 32 of line pieces outside their range, each proof's planted fault or removed assumption failing; and the proof that the AXI writer with its channel slices matches, beat for beat, the writer before them |
| `make picture` | a layout picture of the placed database (`runs/placed.png`); `scripts/layout_picture.py DATABASE PNG` draws any database, the picture above from run 26's final database |

Each flow stage runs again when the content of one of its inputs changes, not its date, and the stage's hash file names its inputs as given to make, so a stage built with another `FLOW_DIR` counts as changed. `FLOW_THREADS` sets the threads of every stage and `ROUTE_THREADS` those of both detailed routes, at most 10 unless given. They run with jemalloc where it is installed (package `libjemalloc2`). Detailed route peaks near the machine's memory: 49.0 GB at 14 threads in run 25, with up to 2 GB of swap in use, and 47.8 GB at 10 threads in run 24; at 12 threads run 24's route was killed for want of memory on the 47 GB machine without swap. So the machine needs swap for the route (run 25 had two 16 GB swap files, added by hand, outside the project). Its first pass listed 50,209 markers at both 10 and 14 threads. In run 25 at 12 threads (14 for detailed route) synthesis took 119 s, placement 616 s, the tree 133 s, the tree stage's three repairs 351 s, 112 s and 175 s, global route with its repairs 2,564 s, detailed route 4,934 s, the ECO's swaps 923 s and 1,345 s, and the final stage 109 s; the stages through the final one took about 3 h 15 min with `ECO_MODES=`. Run 24's machine took about twice as long for each stage. Run 16's detailed routes took 50 and 47 minutes at 14 threads on a smaller design, and its sign-off command 53 minutes at `-j 13`. With `ECO_MODES=` the ECO adds no cell and keeps the route stage's wires, which saves the second detailed route. In run 26 the ECO's modes took 959 s (gen4) and 257 s (shift), its global route 763 s, its detailed route 4,995 s at 14 threads (49.0 GB peak), and the swaps 310 s and 817 s; the sign-off command took about 78 minutes at `-j 13`. Run 27's machine took 1.7 to 2.3 times run 25's time for each stage: placement 1,232 s, the tree stage's repairs 768 s, 168 s and 269 s, global route 4,444 s, detailed route 9,995 s at 14 threads (49.0 GB peak). On such a machine a whole `make signoff` takes about 12 hours and does not fit in one working session, so the build folder must be kept between sessions.

CI (`scripts/ci.sh`) runs three lanes side by side: the sign-off of the function (`signoff -j 4`), the small checks one after another, and the flow at `FLOW_THREADS=11`. When placement is done, `signoff run --early` (`-j 10`), the floorplan check, the unmatched-SDC case and the clock tree with stitching run together, and the chain check and both scan shift simulations follow the stitch. The scan shift check simulates each chain on the cone of its own `scan_out`, four at a time. Each step writes `build/ci/NAME.log`, and the summary gives each step's verdict with its start and end, and the last lines of the log of every step that failed. A clean clone of a6b3a7d with an empty HOME ran it in 2,339 s beside run 24's placement, tree and repairs (12 threads): 17 steps passed and the chain check was open on the planned size. A clean clone of c0fc8d6 ran it in 1,431 s beside run 26's ECO repairs and its global route (mostly one thread): 17 steps passed and the chain check was open. A clean clone of b843503 ran it in 2,175 s beside run 27's synthesis, placement and tree on its slower machine: 17 steps passed and the chain check was open. A clean clone of e7f08f9 ran it in 1,978 s with the machine otherwise quiet but for a global route of one to two threads. Placement and the early run set CI's length, which misses its 20-minute aim.

## Open items

- Setup in gen4 misses by 143.55 ps (273 endpoints) on run 26's final layout, at the enables of the clock gates that the tree splits per location, behind the line list's `line_in` flops. The ECO had repaired it to -4.25 ps on run 25's routes; its second global route of every net then put untouched nets on detours (`_057344_`, 27 um between its pins: 4.6 fF on the first routes, 27.5 fF on the second). b58a76a keeps the route stage's guides for every net that the ECO did not change; a global route session on run 26's ECO database restored them on 113,820 nets, and no detailed route has followed it yet.
- Hold misses at one scan input (-14.78 ps at FF), and slew is over its limit at 257 pins at SS (run 26; run 25 had 75).
- Sign-off fails clocks on clock slew at TT at 18 leaf registers of `u_store.slot_size` (158.6 ps against 60 ps, run 26); the clock mux's 38 pins of run 25 pass since the ECO's load buffers on `clk_g4` and `clk_g3`. These registers hang on clock gate copies whose registers lie on both sides of a macro, or on ICGx1 and ICGx2 copies that drive 20 to 40 um of wire. f5bbc82 splits such a leaf driver at the macro or sizes it up in the ECO (`flow/eco_clock_leaves.tcl`); on run 27's global route it took all 37 drivers over 60 ps at SS under it, and no run has carried it through a route yet.
- The clk_core tree misses its 380 ps insertion (488.9 ps at SS) and 80 ps skew (113.1 ps at SS) on run 26's layout. The clock mux alone takes 177 ps at SS, and the trunk, tap, builder and leaf levels below it about 320 ps on run 27's global route; wider trunk wires would gain about 26 ps (`runs/027_clean_route.rst`). Meeting the target needs fewer levels or a faster mux, a change of the tree stage.
- The ECO's load buffer on `scan_clk` raised the shift insertion of clk_host and pclk over 350 ps in run 26; a2fe08a adds the buffer only on a source that clocks a register, and no run has measured it yet.
- AXI output hold with the partner's clock misses at two bits of `axi_awaddr` (run 26).
- The planned size is missed: 123,226 final cells against 110,000, and 69.4% placed utilization against the band's top of 68% (run 26). 7,842 of them are the hold buffers of the tree stage and global route, and 530 the ECO's.
- Three constant flops that synthesis removes (bit 0 of the close status stages) are listed under `[[retimed]]`, and 8 of the 18 `queue_status` bits behind them never changed in the reset check's random runs, so they rest on the bench alone. Five crossings are listed as scheme other, which sign-off does not verify: `scan_out` in gen4 and gen3, the clock mux's control flops and the write crossing's flush acknowledgement `core_done`, which `clk_rst_n` clears directly while it stops clk_core, and the last stages of the core and host reset synchronizers. These synchronizers fork after their second stage into the internal last stage and the port copy. An assertion in `rse_reset_sync` checks in simulation that the two agree.
- Two frames of one ring waiting for descriptors at once, and claims with lines written in pieces across frames, still count high (review rows U2 and U6).
- The message model with the limit hold is cut down to run within its 300 s: it has no split first line, takes no packet behind the hold and gives ring 1 one host buffer.
- The bench runs take close to the 40 s that sign-off advises for gatesim and mutants (42 s at `-j 8` on 17bbc5f). Every hold that a case waits out costs 4,196 ns of simulated time.
- Mutants that survive on 067c804, and why no test at the ports catches them:
  - The aligner's byte enable 32 of the next line stuck at 1 (`rse_aligner.sv:94`). `make proof` shows that the change reaches byte 32 of the open lines, the line queue and the line output, and no other flop. It also shows that the byte then differs only outside the piece's range, where the interface leaves lanes undefined and no strobe is given.
  - `tables_ready` stuck at 1 in `rse_arrival`. After a core reset `tl_ready` then rises one cycle earlier, which the interface allows.
  - `!in_write` in the write crossing's flush. `make proof` shows that no write is half taken once the flush has settled.
  - The streaming term of `head_new` in `rse_ingress`. A configuration access then waits for a gap in unbroken traffic, and the interface bounds neither that wait nor the packets that pass.
