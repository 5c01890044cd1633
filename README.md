# Murrelet-RSE

Murrelet-RSE is the receive frame reassembly and scatter engine of a USB4 host interface. It takes transport-layer packets from the router's host adapter on a 128-bit valid/ready link, reassembles the frames of 64 receive rings into 64-byte lines, and writes them into host buffers as a 256-bit AXI4 write master. Descriptors arrive on a credit-based fill link and buffer completions leave on a completion link. It is one flat ASAP7 block, `murrelet_rse`, with 20 SRAM macros, to be closed at 1.0 GHz in Gen4, 500 MHz in Gen3 and in scan shift on one layout.

![Placed layout of run 9: line macros along the north edge, arrival logic (blue) between them, store (green), write crossing and AXI writer (orange) by the east edge, registers (purple)](runs/placed.png)

The design is not signed off. The RTL is frozen at commit 9c27a9b (see `doc/specification.rst`), and the outline with it. The testbench, protocol models, constraints and every flow stage to GDS and the hand-off views are in place, and `make signoff` runs them all with the sign-off command and the project's own checks. Its first run (run 9) was stopped in detailed routing, and run 10 took run 9's global-route database through the detailed router's first pass (113 minutes, 66,542 markers) before it too was stopped, so the figures below that need a routed, extracted database are not measured yet. Run 11, with the buses kept whole, the clock gates split by location and the lower routing layers held back, reached global route with gen4 at -40.9 ps and 105,041 cells (run 9: -359.7 ps and 128,684), and stops there. Each figure names the run or commit that gave it, and the runs are recorded in `runs/`.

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
| Setup at SS, gen4 | slack 0 at sign-off (about -50 ps at placement) | -10.1 ps at placement; -29.1 ps after the tree and repair; -31.5 ps after the repair on global-route parasitics, and -40.9 ps (TNS -6.3 ns) read afresh on the global-route estimate, at the enables of split clock gates; not yet extracted (run 9: -359.7 ps on that estimate) | run 11 |
| Setup at SS, gen3 | slack 0 | met after the tree and repair (+11.4 ps); -8.5 ps on the global-route estimate after global routing | run 11 |
| Hold at FF | slack 0 | met with 5 ps margin after each repair (3,451 buffers in gen4, 2,497 in shift, 23 in gen3, 452 on global-route parasitics); -6.6 ps in gen4, gen3 and shift on the global-route estimate after the last repair (run 9: 24,600 buffers and -76.2 ps) | run 11 |
| Shift mode | slack 0 | setup met; hold as above | run 11 |
| Skew 80 ps, insertion 380 ps (clk_core) and 350 ps | | clk_core 554.6 ps and 114.9 ps at SS (356.0 ps and 84.1 ps at FF), clk_host 398.1 ps and 68.7 ps, pclk 197.9 ps and 8.7 ps, gen4 (`make check_clocks`, placement estimate, before repair); the same within 42 ps in gen3 and shift; run 9's tree had clk_core at 721.9 ps and 179.5 ps | run 11 |
| Port timing with the partner's insertion delay | slack 0 | every output meets setup at SS (`cl_valid` 100.8 ps); inputs miss hold at SS by up to 36.1 ps (`dl_data`), and outputs miss hold at FF by up to 86.7 ps (`apb_prdata`; `axi_awlen` -76.2 ps, `cl_data` -71.5 ps, `tl_ready` -64.4 ps), now that the block's FF tree (356 ps) is shorter than the partner's; the R9 setup paths to `axi_wdata`, `axi_wstrb`, `dl_ready` and `cl_data` against the mean clock arrival have 261.8, 268.3, 263.0 and 329.1 ps (`make check_ports`, placement estimate) | run 11, after the tree repairs |
| SLVT share | at most 28% of cells | 0% of 93,768 cells at placement (`scripts/check_floorplan.py`); the final layout is not yet measured | run 9 |
| Starting utilization | 56% | 56.0% at the floorplan, 62% after placement | run 9 |
| Outline | 4:3, long side west to east, fixed at RTL freeze | die 270.00 x 202.50 um (54,675 um2), core 261.36 x 196.02 um, checked by `scripts/check_floorplan.py` | run 9 |
| Pin edges | router links west, AXI east, APB, clocks and scan south | as required, checked by `scripts/check_floorplan.py` | run 9 |
| Scan chains | 8, none across a domain, at most about 1,600 flops | 8 chains, none across a domain, stitched along the tree's leaves, but 4,421 to 4,444 flops in each clk_core chain (27,763 scan flops); the shift simulation passes on all 8 | run 9, `scripts/scan_shift.py` |
| Signal layers | M1 to M7, M8 and M9 for power | M2 to M7 for signals, set in the flow; global route of run 9 has no overflow, with 41% and 43% of M2 and M3 and 0.9% of M7 used; half of the detailed router's markers after its first pass are on M2 | runs 9 and 10 |
| Static IR drop | within 3% per rail | not run; feed points under bumps at a 50 um pitch in `signoff/bumps.toml` | |
| Size | about 50,000 placed cells (ceiling 100,000) | 87,171 synthesized, 93,768 placed with `OPEN_LINES` = 2, 105,041 after the tree (2,903 clock gate copies, 798 enable buffers, 1,121 tree buffers), the repairs and 6,423 hold buffers (run 9: 128,684) | run 11 |
| Rate switch | no beat lost or duplicated, no clk_core pulse under 0.5 ns | shortest clk_core pulses 0.500 ns high and low through both switches, on the RTL and on run 9's stitched netlist (`make rate_pulse`); the bench's rate run keeps 24 of 24 frames intact on the RTL; the routed netlist is not run | RTL in CI, run 9 |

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
| `make signoff` | everything from a clean checkout: the flow to GDS and the views, `signoff run --record`, the feed points under the bumps compared with `signoff/bumps.toml`, and the project's own checks on the final layout (`scripts/signoff.sh`); a failing own check whose item stands in `signoff/pending` counts as open |
| `make bench` | sign-off of lock, design and bench alone |
| `make place` | synthesis, floorplan, power grid, scan flop swap and placement into `build/flow/` |
| `make stitch`, `cts`, `grt`, `route`, `eco`, `final` | the later stages: the clock trees, the chains stitched along the tree's leaves, the repairs in gen4, shift and gen3, global route with repairs, detailed route, the ECO on the routed database (extracted parasitics, repairs in the modes of `ECO_MODES`, only the touched nets routed again), and the final database with GDS, LEF, netlist and SPEF |
| `make views` | Liberty for each mode and corner and the SDC as read, beside the final stage's files in `build/flow/views/` |
| `make check_layout` | the floorplan check on the final layout, with the chains and the SLVT share |
| `make check_clocks`, `check_ports` | insertion delay and skew of each tree, and port timing with the partners' insertion delay (`TIMING_DB`, `TIMING_SPEF`); `*_bad` runs each on its bad input |
| `make rate_pulse`, `scan_shift` | the clk_core pulse check through a rate switch, and the scan shift simulation (`NETLIST` names a gate netlist) |
| `make bumps` | the supply feed points under the bumps, from the final database |
| `make xcheck` | the four-state reset check in Icarus |
| `make model`, `proof` | the Murphi protocol models, and the proof that the write crossing's flush never sees a write half done (outside CI) |
| `make picture` | the layout picture above, from the placed database |

Each flow stage runs again when the content of one of its inputs changes, not its date, and the stage's hash file names its inputs as given to make, so a stage built with another `FLOW_DIR` counts as changed. `FLOW_THREADS` sets the threads of every stage and `ROUTE_THREADS` those of detailed routing and the ECO, whose memory grows with them (40.0 GB at 10 threads, 80% into the first pass, run 9). The routing stages run with jemalloc where it is installed (package `libjemalloc2`); the router's memory then varied between 5 and 33 GB through its first pass, but still peaked at 40.0 GB (run 10). In run 9 at 12 threads, placement took 37 minutes, the tree, stitching and the three repairs 24 minutes, global routing with its repairs 30 minutes, and the detailed router's pin access 13 minutes. In run 10 at 10 threads, pin access took 9 minutes and the first pass 113 minutes. In run 11 at 10 threads, placement took 44 minutes, the tree, stitching and the three repairs 22 minutes, and global routing with its repairs 14 minutes.

## Open items

- No run has finished detailed routing yet (run 10 was stopped after the router's first pass, which took 113 minutes at ten threads), so the ECO stage, the final database, the sign-off command beyond `--early`, IR drop, DRC, LVS, the hand-off views, `runs/signoff.csv`, the rate switch on the routed netlist and the own checks on the final layout are not measured.
- `signoff run --only equiv,rtl,structure,crossings` on run 11's global-route netlist, taken as the final one: equiv passes, with the split clock gates; rtl finds 1,048 of 27,800 registers whose next states differ from the RTL and 330 without a partner, not yet traced; structure passes once the constant outputs and unread inputs that the interface fixes are listed under `[[allow]]`; crossings passes once every crossing is listed in `signoff/murrelet_rse.toml`, four of them as scheme other, which sign-off does not verify: `scan_out` in gen4 and gen3, the clock mux's control flops that `clk_rst_n` clears directly, and the last stages of the core and host reset synchronizers.
- The core and host reset synchronizers fork after their second stage into the internal last stage and the port copy (`port_released`). The two copies can disagree for a cycle only when the second stage is itself unresolved, so they have the protection of a two-stage synchronizer against each other. The assertion in `rse_reset_sync` checks their agreement in simulation only, and sign-off's reset check does not accept the fork, so both are listed as scheme other.
- Up to run 10, synthesis split the buses into single-bit ports (`\tl_data[0]` and so on), which sign-off's gatesim rejects and which the final netlist would have kept. The flow keeps the buses from commit 489e504, so every stage runs again from synthesis.
- gen4 misses setup by 40.9 ps on the global-route estimate after global routing (run 11), at the enables of the copies of one split clock gate, which share their enable through a tree of buffers. In run 9, before the gates were split, 8,543 hold buffers from the repair after global routing left gen4 at -359.7 ps.
- The design has 105,041 cells after global routing (run 11), past the 100,000-cell ceiling, of which 6,423 are hold buffers and 3,701 are clock gate copies and enable buffers.
- The clk_core tree misses its 380 ps insertion delay and 80 ps skew (554.6 ps and 114.9 ps at SS, run 11, after the clock gates were split by location; 721.9 ps and 179.5 ps in run 9). The mux output arrives at about 155 ps, and the tree's six or seven levels take paths much longer than the distance to their sinks.
- The six clk_core chains hold about 4,430 flops each against the plan's 1,600, because the eight scan ports are fixed and the design has 27,763 scan flops (run 9).
- The line limit can discard a ring with buffers under a long fabric stall once one of its entries has found no buffer, and also a ring of back-to-back 13-byte frames at the reset limit with the fabric at full speed (`doc/design_review.rst`, row T1). No bench case sends either.
- The block is about 94,000 placed cells (run 9) against the planned 50,000; `OPEN_LINES` is at its smallest value, and the line queue of review row T2 added about 7,500 flops.
- Mutants that survive in the last run (a1ba530), each without a test that catches it, and why none can be written from the interface: the aligner's byte enable 32 of a spilled line stuck at 1 (writes only a byte that a later byte overwrites or that gets no strobe); `tables_ready` stuck at 1 in `rse_arrival` (raises `tl_ready` one cycle earlier within the interface's 300 cycles); a drain readiness bit stuck at 1 (the request check cancels the extra pick, so it costs only cycles, and hand-made cases gave the same cycle counts); `!in_write` in the write crossing's flush (shown unable to reach the ports by `make proof`); the streaming term of `head_new` in `rse_ingress` (a configuration access then waits for a gap in traffic, which the interface does not bound); and the shadow clear on a ring's enable inverted in `rse_store` (by reasoning, not proof: the stray count is overwritten before it is read).
