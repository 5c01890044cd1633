# Murrelet-RSE

Murrelet-RSE is the receive frame reassembly and scatter engine of a USB4 host interface. It takes transport-layer packets from the router's host adapter on a 128-bit valid/ready link, reassembles the frames of 64 receive rings into 64-byte lines, and writes them into host buffers as a 256-bit AXI4 write master. Descriptors arrive on a credit-based fill link and buffer completions leave on a completion link. It is one flat ASAP7 block, `murrelet_rse`, with 20 SRAM macros, to be closed at 1.0 GHz in Gen4, 500 MHz in Gen3 and in scan shift on one layout.

![Final layout of run 13: line macros along the north edge, arrival logic (blue) between them, store (green), write crossing and AXI writer (orange) by the east edge, registers (purple)](runs/routed.png)

The design is not signed off. The RTL is frozen at commit 9c27a9b (see `doc/specification.rst`), and the outline with it. The testbench, protocol models, constraints and every flow stage to GDS and the hand-off views are in place, and `make signoff` runs them all with the sign-off command and the project's own checks. Run 13 is the first `make signoff` from an empty build: synthesis, placement, the clock trees, detailed routing to no markers, the ECO in gen4, the final database, GDS and views in 4 h 49 min, then `signoff run --record`. When this was written the sign-off command had judged all but six checks (routing, clocks and the three SDC audits, and the record), and its verdict, `runs/signoff.csv` and the own steps after it were still to come. The rtl check now passes on the final netlist, as do equivalence, crossings, the bench on the final netlist (the rate switch included), placement, the power grid's structure, power, parasitics, corners and macros. LVS and DRC pass on the layout, but failed on pending rows written for the ECO's markers before they ran, which are now removed. gen4 misses setup by 51.6 ps at split clock gate enables, hold misses by up to 28.9 ps, the static IR drop is 21.6% against 3%, and slew at the gates' test enables, the router markers that the ECO left, the clock trees, port timing, the chain length and the cell count are open in `signoff/pending`. Each figure names the run or commit that gave it, and the runs are recorded in `runs/`.

The flow on main has changed since run 13 in the stages that its misses point to (the power grid, the tree stage, the ECO and the bound on `scan_in` in the function modes, see `runs/013_clean_signoff.rst`). Run 14 (`runs/014_memory_and_reroute.rst`) took those changes from an empty build through detailed routing to no markers. The tree stage's test enable buffer trees halved gen4's miss after the tree repair (-42.8 ps against -85.0 ps in run 13). The run then stopped in the ECO, whose reroute was killed for memory at 10 threads and, at 6 threads, lost its first two passes to a DRT-1231 error on two untouched scan inputs. It has no sign-off figures, so the figures below are still those of run 13 unless a row names run 14.

## Targets and results

| Target | Required | Measured | Source |
| --- | --- | --- | --- |
| Function | every bench run passes | 12 of 12 runs pass on the frozen RTL, with the latency assertion of `rse_arrival` on and every output checked against the rising edge of its own clock | `signoff --only bench` on a1ba530 |
| Throughput | at most 17 cycles per 256-byte packet | 17.0 (`bench_packet_cycles`), also 17.0 with 100 ns B latency and credits | `signoff --only bench` on a1ba530 |
| Mutants | 85% of 30, 70% of 20 in control logic | 27 of 30 (90%) and 17 of 20 (85%) caught; survivors in Open items | `signoff --only mutants` on a1ba530 |
| Coverage | 90% of lines and branches | 99.4% of lines (1,584 of 1,594), 98.9% of branches (648 of 655), nothing excluded | `signoff --only coverage` on a1ba530, and in CI |
| Protocol models | no error, under 5 minutes each | message model 2,160,524 states in 82 s, pipeline model 598,145 states in 27 s | `make model` on fd52495 |
| No unknown control output after reset | none | none in 8,000 clk_core cycles | `scripts/xcheck.sh` in CI |
| Beat to open-line store | within 7 cycles | at most 7 cycles (6 without a configuration access), held by an assertion in `rse_arrival`; the forward run sends the case of review row T2 | `signoff --only bench` on a1ba530 |
| Setup at SS, gen4 | slack 0 at sign-off (about -50 ps at placement) | -51.6 ps (684 endpoints, TNS -13.38 ns) in sign-off's timing of the final layout, at split clock gate enables; -87.8 ps before the ECO, -50.4 ps after its repair of the worst path, -51.6 ps in the flow's report on the final SPEF; -19.5 ps at placement | run 13 |
| Setup at SS, gen3 | slack 0 | met on the final layout | run 13 |
| Hold at FF | slack 0 | gen4 -5.0 ps and gen3 -4.5 ps at `tl_data[43]` (24 and 22 endpoints), shift -28.9 ps (45 endpoints), on the final layout (3,295 hold buffers in gen4 and 2,024 in shift at the tree stage, 123 in the ECO) | run 13 |
| Shift mode | slack 0 | setup met; hold as above, and output hold -7.8 ps at TT and -16.6 ps at FF at `axi_awaddr[28]` | run 13 |
| Skew 80 ps, insertion 380 ps (clk_core) and 350 ps | | clk_core 483.9 ps and 103.0 ps at SS in gen4 (485.3 and 103.0 ps in gen3, 499.9 and 103.1 ps in shift), 295.0 ps and 67.0 ps at FF; clk_host 277.9 ps and 42.0 ps (338.3 ps in shift); pclk 157.2 ps and 7.4 ps (`make check_clocks` on the final layout and SPEF) | run 13 |
| Port timing with the partner's insertion delay | slack 0 | at SS `axi_bvalid` misses setup by 55.7 ps and `axi_awaddr[28]` hold by 12.1 ps, the other ports meet both; at FF, where the block's clk_core tree (295 ps) is earlier than the partner's 380 ps, outputs miss hold by up to 168.2 ps (`axi_awaddr`; `apb_pready` -122.5 ps, `cl_data` -107.0 ps, `tl_ready` -103.5 ps, `dl_ready` -82.1 ps); R9 setup against the mean clock arrival 294.2 ps to `axi_wdata`, 319.2 ps to `axi_wstrb`, 183.3 ps to `dl_ready` and 329.8 ps to `cl_data` (`make check_ports` on the final layout and SPEF) | run 13 |
| SLVT share | at most 28% of cells | 0% of 104,530 cells on the final layout (93,288 LVT and 11,242 RVT in the netlist) | run 13, `scripts/check_floorplan.py` |
| Starting utilization | 56% | 55.9% at the floorplan, 62% after placement, 65.0% on the final layout | run 13 |
| Outline | 4:3, long side west to east, fixed at RTL freeze | die 270.00 x 202.50 um (54,675 um2), core 261.36 x 196.02 um, checked by `scripts/check_floorplan.py` | run 9 |
| Pin edges | router links west, AXI east, APB, clocks and scan south | as required, checked by `scripts/check_floorplan.py` | run 9 |
| Scan chains | 8, none across a domain, at most about 1,600 flops | 8 chains, none across a domain, stitched along the tree's leaves, but 4,414 to 4,439 flops in each clk_core chain (27,741 scan flops); all 8 shift intact on the final netlist (4,639 cycles) | run 13, `scripts/scan_shift.py` |
| Signal layers | M1 to M7, M8 and M9 for power | M2 to M7 for signals, set in the flow; global route without overflow, detailed route to no markers (965,188 um, 1,302,600 vias); the ECO's reroute left 1,047 markers, 569 of them shorts | run 13 |
| Static IR drop | within 3% per rail | 21.6% on VDD (152 mV at the north-west corner) and 10.9% on VSS on run 13's final layout, with ten feed points; 32.9% on VDD and 20.1% on VSS on run 12's, with eight feed points; the denser grid now in `flow/grid.tcl` gives 2.46% on VDD in a drop analysis set up by hand on run 12's database (not a sign-off figure) | run 13, `runs/013_clean_signoff.rst` |
| Size | about 50,000 placed cells (ceiling 100,000) | 87,070 synthesized, 104,550 in the final netlist after the split clock gates, the repairs and the ECO (20 macros) | run 13 |
| Rate switch | no beat lost or duplicated, no clk_core pulse under 0.5 ns | the bench's rate run passes on the final netlist in sign-off's gatesim; shortest clk_core pulses 0.500 ns high and low through both switches, on the RTL (`make rate_pulse`, in CI) | run 13 |

Every figure of a run is in `runs/runs.csv`, with a record of each run in `runs/`. Each check that still fails stands in `signoff/pending` with its figure. The block is flat, so flat timing across a hierarchy does not apply.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file, top `murrelet_rse` |
| `tb/` | self-checking testbench, and the project's models of the SRAM macros in `tb/ram/` |
| `model/` | Python reference model, case generator and the Murphi protocol models |
| `tests/` | generated bench vectors, the bad inputs that the project's own checks must reject, and the X-check bench |
| `constraints/` | one SDC for each mode (gen4, gen3, shift) |
| `flow/` | Yosys and OpenROAD scripts, one for each stage, and `flow/flow.mk` |
| `scripts/` | the project's own checks, the layout picture and the CI driver |
| `signoff/` | sign-off configuration, the locked limits and `signoff/pending`, the open items with their figures |
| `doc/` | specification, interface, design review, protocol models and integration notes |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, all used where they are installed. `make model` also needs rumur (Debian package `rumur`).

## Commands

| Command | What it does |
| --- | --- |
| `make ci` | the test command, run by `.ci/run`: sign-off of lock, design, bench, coverage and mutants, the four-state reset check, the rate-switch pulse check, the flow through placement, the clock tree and scan stitching, `signoff run --early` on the placed database, the floorplan check, the scan shift simulation, and the bad input of each of the project's own checks |
| `make signoff` | everything from a clean checkout: the flow to GDS and the views, `signoff run --record`, the feed points under the bumps compared with `signoff/bumps.toml`, and the project's own checks on the final layout (`scripts/signoff.sh`, whose own checks run one after another beside the sign-off command); a failing own check whose item stands in `signoff/pending` counts as open |
| `make bench` | sign-off of lock, design and bench alone |
| `make place` | synthesis, floorplan, power grid, scan flop swap and placement into `build/flow/` |
| `make stitch`, `cts`, `grt`, `route`, `eco`, `final` | the later stages: the clock trees, the chains stitched along the tree's leaves, the repairs in gen4, shift and gen3, global route with repairs, detailed route, the ECO on the routed database (extracted parasitics, repairs in each mode of `ECO_MODES` in turn with 10 ps of setup margin, then every signal net routed again: global route in `flow/eco_route.tcl` and the route stage's detailed route, and last gen4 setup on the new routes' extracted parasitics repaired by threshold voltage swaps alone, SLVT included, which keep every wire, in `flow/eco_vt.tcl`), and the final database with GDS, LEF, netlist and SPEF |
| `make views` | Liberty for each mode and corner and the SDC as read, beside the final stage's files in `build/flow/views/` |
| `make check_layout` | the floorplan check on the final layout, with the chains and the SLVT share |
| `make check_clocks`, `check_ports` | insertion delay and skew of each tree, and port timing with the partners' insertion delay (`TIMING_DB`, `TIMING_SPEF`); `*_bad` runs each on its bad input |
| `make rate_pulse`, `scan_shift` | the clk_core pulse check through a rate switch, and the scan shift simulation (`NETLIST` names a gate netlist) |
| `make bumps` | the supply feed points under the bumps, from the final database |
| `make xcheck` | the four-state reset check in Icarus |
| `make model`, `proof` | the Murphi protocol models, and the proof that the write crossing's flush never sees a write half done (outside CI) |
| `make picture` | the layout picture above, from the placed database |

Each flow stage runs again when the content of one of its inputs changes, not its date, and the stage's hash file names its inputs as given to make, so a stage built with another `FLOW_DIR` counts as changed. `FLOW_THREADS` sets the threads of every stage, `ROUTE_THREADS` those of both detailed routes, whose memory grows with them (45.2 GB at 10 threads in run 14; 40.0 GB at 10 threads, 80% into the first pass, in run 9). The routing stages run with jemalloc where it is installed (package `libjemalloc2`); the router's memory then varied between 5 and 33 GB through its first pass, but still peaked at 40.0 GB (run 10). In run 9 at 12 threads, placement took 37 minutes, the tree, stitching and the three repairs 24 minutes, global routing with its repairs 30 minutes, and the detailed router's pin access 13 minutes. In run 10 at 10 threads, pin access took 9 minutes and the first pass 113 minutes. In run 11 at 10 threads, placement took 44 minutes, the tree, stitching and the three repairs 22 minutes, and global routing with its repairs 14 minutes.

## Open items

- Run 13 (`runs/013_clean_signoff.rst`) ran `make signoff` from an empty build. When its record was written, its sign-off command was still in its last six checks and its own steps were still to come; the own checks were run beside it with the same commands on the same files, and their figures are above. The machine that held its build was replaced before the command ended, so its verdict and `runs/signoff.csv` were never seen.
- Run 14 stopped in the ECO, so no `make signoff` has yet run to the end. Its reroute of only the nets that the repairs touched needed more memory than the full detailed route (killed at 49.0 GB at 10 threads, 47.5 GB at 6 threads with a swap file), its first pass took 82% of the CPU time of the full route's first pass, and twice it stopped on DRT-1231 at pins of untouched nets in its third pass. The ECO now repairs gen4 and then shift, takes the wires off every signal net and routes the design again with the route stage's script, which reached no markers on run 14's layout; the repairs keep 10 ps of setup margin for the new wires. On the new routes only threshold voltage swaps repair setup, since the kit's L, R and SL cells of one function and size share their outline and pins; on run 14's routed database (before any ECO) 190 swaps to SLVT took gen4 from -95.9 ps to met, with hold unchanged at -5.5 ps, in 425 s. Hold on the new routes is not repaired again.
- The ECO of run 13 left 1,047 router markers, 569 of them shorts, which fail routing, LVS and DRC. Its reroute stalled from the fifth pass on, after the DRT-1231 retry had taken all wires off three scan enable branch nets for one SE pin each. The ECO stage does not yet stop on remaining markers.
- The power grid of runs 12 and 13 drops far more than 3% (32.9% on VDD on run 12's layout). The grid in `flow/grid.tcl` is now denser on M7 to M9 and gives 2.46% in a trial analysis on run 12's database, and has not been through a whole run.
- gen4 misses setup at SS at the enables of split clock gate copies, whose shared enable crosses the die through buffers and reaches an ICG that is clocked early (-51.6 ps, 684 endpoints, on run 13's layout). Hold at FF misses by up to 5.0 ps in gen4 and gen3 at `tl_data[43]` and by 28.9 ps in shift, which the ECO did not repair. The ECO now repairs every violating endpoint on placement estimates, which closed setup in a trial on run 12's routed database, and runs in shift after gen4 for the shift hold miss of run 12. Neither has been through a whole run.
- Slew over the Liberty limit at the test enables of split clock gates, and no buffer at `clk_g3`, `clk_g4` and `scan_clk` (electrical). The tree stage now buffers those ports, builds buffer trees for the gates' test enables and repairs the test mode select after the muxes move. Clock pin slew at TT reached 110.2 ps against 60 ps at 24 pins on run 12's layout, at SRAM clock pins sharing a leaf buffer, at groups of registers behind small gate copies and at a register hung on a branch far from its leaves. The tree stage now gives each macro clock pin its own buffer, buffers the far register and makes larger gate copies ICGx5, which left no clock pin over 60 ps at TT in a rerun of the tree stage from run 14's placed database (14 before, with a fresh global route), and has not been through a whole run.
- In gen4 and gen3 the eight chain heads' SI paths from `scan_in` had a setup false path, which sign-off's constrained check counts as an unbounded crossing. They now keep a bound of one scan_clk period, and an early run on run 13's stitched database passes.
- The clk_core tree misses its 380 ps insertion delay and 80 ps skew at SS (483.9 ps and 103.0 ps, run 13). It meets both at FF, where the block's outputs then miss hold against the partner's later clock by up to 168.2 ps.
- The six clk_core chains hold 4,414 to 4,439 flops each against the plan's 1,600, because the eight scan ports are fixed and the design has 27,741 scan flops (run 13).
- The final netlist of run 13 has 104,550 cells, past the 100,000-cell ceiling, against the planned 50,000; `OPEN_LINES` is at its smallest value, the line queue of review row T2 added about 7,500 flops, and the split clock gates, their enable buffers and the hold buffers account for most of the growth after placement. The test enable buffer trees add about 3,150 more.
- Three constant flops that synthesis removes (bit 0 of the close status stages) are listed under `[[retimed]]`, and 8 of the 18 `queue_status` bits behind them never changed in the rtl check's random runs, so they rest on the bench alone. Four crossings are listed as scheme other, which sign-off does not verify: `scan_out` in gen4 and gen3, the clock mux's control flops that `clk_rst_n` clears directly, and the last stages of the core and host reset synchronizers.
- The core and host reset synchronizers fork after their second stage into the internal last stage and the port copy (`port_released`). The two copies can disagree for a cycle only when the second stage is itself unresolved, so they have the protection of a two-stage synchronizer against each other. The assertion in `rse_reset_sync` checks their agreement in simulation only, and sign-off's reset check does not accept the fork, so both are listed as scheme other.
- The line limit can discard a ring with buffers under a long fabric stall once one of its entries has found no buffer, and also a ring of back-to-back 13-byte frames at the reset limit with the fabric at full speed (`doc/design_review.rst`, row T1). No bench case sends either.
- Mutants that survive in the last run (a1ba530), each without a test that catches it, and why none can be written from the interface: the aligner's byte enable 32 of a spilled line stuck at 1 (writes only a byte that a later byte overwrites or that gets no strobe); `tables_ready` stuck at 1 in `rse_arrival` (raises `tl_ready` one cycle earlier within the interface's 300 cycles); a drain readiness bit stuck at 1 (the request check cancels the extra pick, so it costs only cycles, and hand-made cases gave the same cycle counts); `!in_write` in the write crossing's flush (shown unable to reach the ports by `make proof`); the streaming term of `head_new` in `rse_ingress` (a configuration access then waits for a gap in traffic, which the interface does not bound); and the shadow clear on a ring's enable inverted in `rse_store` (by reasoning, not proof: the stray count is overwritten before it is read).
