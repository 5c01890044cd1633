# Murrelet-RSE

Murrelet-RSE is the receive frame reassembly and scatter engine of a USB4 host interface. It takes transport-layer packets from the router's host adapter on a 128-bit valid/ready link, reassembles the frames of 64 receive rings into 64-byte lines, and writes them into host buffers as a 256-bit AXI4 write master. Descriptors arrive on a credit-based fill link and buffer completions leave on a completion link. It is one flat ASAP7 block, `murrelet_rse`, with 20 SRAM macros, to be closed at 1.0 GHz in Gen4, 500 MHz in Gen3 and in scan shift on one layout.

![Final layout of run 15: line macros along the north edge, arrival logic (blue) between them, store (green), write crossing and AXI writer (orange) by the east edge, registers (purple)](runs/final_015.png)

The design is not signed off. The RTL is frozen at commit 9c27a9b (see `doc/specification.rst`), and the outline with it. The testbench, protocol models, constraints and every flow stage to GDS and the hand-off views are in place, and `make signoff` runs them all with the sign-off command and the project's own checks. Run 15 (`runs/015_eco_reroute_and_swaps.rst`) is the first `make signoff` whose sign-off command and own steps ran to the end: the tree stage to the final database, GDS and views, then `signoff run --record` and the own checks, with synthesis to placement taken from run 14's build, whose inputs hash the same. On its layout setup is met at SS in every mode, the static IR drop is 2.48% on VDD and 2.29% on VSS against 3%, and exceptions, sdc, crossings, equivalence, the bench on the final netlist (the rate switch included), power, corners and macros pass. Every item of ir, clocks and constrained passes; the three failed only on their pending rows from earlier runs, which are now removed. The verdict was `SIGNOFF FAIL` (19 passed; failed: ir, drc, lvs, parasitics, clocks, constrained; open: routing, slack, electrical), and its figures are in `runs/signoff.csv`. Hold at FF misses by up to 4.8 ps at one input path (`dl_data[70]`), slew is over the limit at 6 pins, and DRC finds the power grid's M7 straps over M7's maximum width; these are listed in `signoff/pending`, with the clock tree's insertion delay and skew, port timing against the partner, the chain length and the cell count. Its LVS and parasitics checks failed, and its routing check stayed open, on 216 nets that the ECO's last step had left without wires, which the flow no longer does (5437f8e): on the same layout with those nets routed, LVS passes and hold misses by up to 3.8 ps. Each figure names the run or commit that gave it, and the runs are recorded in `runs/`.

Run 15 routed the design twice: the route stage to no markers, then, after the ECO's repairs on the extracted parasitics (gen4 setup -85.0 ps and hold -25.4 ps before them), the whole design again to no markers, and last 69 threshold voltage swaps to SLVT cleared the -59.0 ps that the new wires gave in gen4. Since run 15 the swaps are chosen in one session and made on the routed database in another (`flow/eco_vt_apply.tcl`), which fails if a net loses its wires; that commit has not been through a whole `make signoff`.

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
| Setup at SS, gen4 | slack 0 at sign-off (about -50 ps at placement) | met in sign-off's timing of the final layout; -85.0 ps (TNS -29.1 ns) on the routed database before the ECO, -59.0 ps (TNS -0.29 ns) on the ECO's new routes, met after 69 threshold voltage swaps; -55.0 ps at global route; -47.1 ps at placement (run 14's placed database) | run 15 |
| Setup at SS, gen3 | slack 0 | met on the final layout | run 15 |
| Hold at FF | slack 0 | -4.6 ps in gen4, -3.6 ps in gen3 and -4.8 ps in shift, 4 endpoints each, worst at `dl_data[70]` to `u_store.fill_size[6]`, on the final layout; -3.8 ps in gen4 on the same layout with the ECO's 216 unwired nets routed (5437f8e); 4,366 hold buffers in gen4 and 2,491 in shift at the tree stage, then the ECO's repairs in gen4 and shift (398 and 145 new cells) | run 15 |
| Shift mode | slack 0 | setup met; hold -4.8 ps at FF, -2.0 ps at TT and -0.7 ps at SS at `dl_data[70]` | run 15 |
| Skew 80 ps, insertion 380 ps (clk_core) and 350 ps | | clk_core 501.5 ps and 83.7 ps at SS in gen4 (497.4 ps in gen3, 472.6 ps in shift, skew 83.7 ps in each), 305.8 ps and 55.6 ps at FF; clk_host 268.7 ps and 30.9 ps (311.5 ps in shift); pclk 158.5 ps and 8.3 ps (`make check_clocks` on the final layout and SPEF); sign-off's clocks check passes | run 15 |
| Port timing with the partner's insertion delay | slack 0 | at SS `axi_wready` misses setup by 55.0 ps and `dl_data[70]` hold by 10.5 ps in gen4 (6.5 ps in gen3), the other ports meet both; at FF, where the block's clk_core tree (306 ps) is earlier than the partner's 380 ps, outputs miss hold by up to 134.3 ps (`axi_wvalid`; `apb_pready` -113.2 ps, `cl_data[48]` -90.6 ps, `tl_ready` -85.3 ps, `dl_ready` -71.2 ps); R9 setup against the mean clock arrival 224.3 ps to `axi_wdata`, 241.0 ps to `axi_wstrb`, 214.4 ps to `dl_ready` and 325.4 ps to `cl_data` (`make check_ports` on the final layout and SPEF) | run 15 |
| SLVT share | at most 28% of cells | 0.1% of 109,363 cells on the final layout (96,154 LVT, 13,140 RVT and 69 SLVT in the netlist) | run 15, `scripts/check_floorplan.py` |
| Starting utilization | 56% | 55.9% at the floorplan, 62% after placement, 66.0% on the final layout | run 15 |
| Outline | 4:3, long side west to east, fixed at RTL freeze | die 270.00 x 202.50 um (54,675 um2), core 261.36 x 196.02 um, checked by `scripts/check_floorplan.py` | run 9 |
| Pin edges | router links west, AXI east, APB, clocks and scan south | as required, checked by `scripts/check_floorplan.py` | run 9 |
| Scan chains | 8, none across a domain, at most about 1,600 flops | 8 chains, none across a domain, stitched along the tree's leaves, but 4,416 to 4,440 flops in each clk_core chain (27,741 scan flops); all 8 shift intact on the final netlist (4,640 cycles) | run 15, `scripts/scan_shift.py` |
| Signal layers | M1 to M7, M8 and M9 for power | M2 to M7 for signals, set in the flow; global route without overflow, detailed route to no markers (1,005,248 um, 1,344,808 vias), and the ECO's route of the whole design to no markers again; sign-off's routing check finds 216 nets open, the nets of the 69 swapped cells whose wires the swap step took off (fixed in 5437f8e, where LVS passes on the same layout with them routed) | run 15 |
| Static IR drop | within 3% per rail | 2.48% on VDD (17.3 mV) and 2.29% on VSS (16.0 mV) with the denser grid of `flow/grid.tcl` and ten feed points per rail; 21.6% and 10.9% on run 13's layout with the old grid. The grid's M7 straps are wider than M7's maximum width (DRC) | run 15 |
| Size | about 50,000 placed cells (ceiling 100,000) | 87,070 synthesized, 109,383 in the final netlist after the split clock gates, their test enable buffer trees, the repairs and the ECO (20 macros) | run 15 |
| Rate switch | no beat lost or duplicated, no clk_core pulse under 0.5 ns | the bench's rate run passes on the final netlist in sign-off's gatesim; shortest clk_core pulses 0.500 ns high and low through both switches, on the RTL (`make rate_pulse`, in CI) | run 15 |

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
| `make stitch`, `cts`, `grt`, `route`, `eco`, `final` | the later stages: the clock trees, the chains stitched along the tree's leaves, the repairs in gen4, shift and gen3, global route with repairs, detailed route, the ECO on the routed database (extracted parasitics, repairs in each mode of `ECO_MODES` in turn with 10 ps of setup margin, then every signal net routed again: global route in `flow/eco_route.tcl` and the route stage's detailed route, and last gen4 setup on the new routes' extracted parasitics repaired by threshold voltage swaps alone, SLVT included, which keep every wire: chosen in `flow/eco_vt.tcl` and made on the routed database in `flow/eco_vt_apply.tcl`), and the final database with GDS, LEF, netlist and SPEF |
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

- Run 13 (`runs/013_clean_signoff.rst`) ran `make signoff` from an empty build, but the machine that held its build was replaced before its sign-off command ended, so its verdict was never seen. Run 15 is the first whose verdict and own steps came in; it began at the tree stage, with synthesis to placement taken from run 14's build (same input hashes), so no `make signoff` from an empty build has yet been seen to its end.
- Run 14 stopped in the ECO: its reroute of only the nets that the repairs touched needed more memory than the full detailed route (killed at 49.0 GB at 10 threads), its first pass took 82% of the CPU time of the full route's first pass, and twice it stopped on DRT-1231 at pins of untouched nets. The ECO now takes the wires off every signal net after its repairs and routes the design again with the route stage's script, which reached no markers in run 15 (4,843 s, 47.7 GB at 10 threads), and repairs setup on the new routes by threshold voltage swaps alone. Hold on the new routes is not repaired again, and the 10 ps setup margin of the repairs did not hold for one path (-59.0 ps on the new wires).
- In run 15 the ECO's swap step made its swaps inside the repair session, which took the wires off the 216 nets of the 69 swapped cells; the final stage did not check for unrouted nets, and sign-off's LVS and parasitics checks failed on them. The final stage now fails on any signal net without wires (5a03197). Since 5437f8e the swaps are made on the routed database in a session of their own, which fails if a net has no wires; on run 15's rerouted database it made the same 69 swaps with every net routed, and LVS passed on the result (`signoff run --only lvs`). No whole run has used it yet.
- The power grid of `flow/grid.tcl` gives 2.48% on VDD and 2.29% on VSS on run 15's layout, but its vertical M7 straps are 1.568 um wide against M7's maximum width of 640 nm, and DRC finds 126 markers of that rule in the windows it runs on. The M7 straps need to be split into straps of at most 640 nm, with the IR drop measured again.
- Hold misses by up to 4.8 ps at FF at `dl_data[70]` to `u_store.fill_size[6]` (4 endpoints, every mode), an input path that the ECO's hold repair met before its reroute. Setup is met at SS in every mode on run 15's layout.
- Slew is over 0.32 ns at 6 pins at SS on run 15's layout (worst `beat_addr[11]` SI, 0.345 ns), against 563 on run 13's before the test enable buffer trees. The clock port buffers and the tree stage's sink buffers passed sign-off's clocks check.
- In gen4 and gen3 the eight chain heads' SI paths from `scan_in` keep a bound of one scan_clk period, and sign-off's constrained check passes on run 15's layout.
- The clk_core tree misses its 380 ps insertion delay and 80 ps skew at SS (501.5 ps and 83.7 ps, run 15). It meets both at FF, where the block's outputs then miss hold against the partner's later clock by up to 134.3 ps.
- The six clk_core chains hold 4,416 to 4,440 flops each against the plan's 1,600, because the eight scan ports are fixed and the design has 27,741 scan flops (run 15).
- The final netlist of run 15 has 109,383 cells, past the 100,000-cell ceiling, against the planned 50,000; `OPEN_LINES` is at its smallest value, the line queue of review row T2 added about 7,500 flops, and the split clock gates, their test enable buffer trees and the hold buffers account for most of the growth after placement.
- Three constant flops that synthesis removes (bit 0 of the close status stages) are listed under `[[retimed]]`, and 8 of the 18 `queue_status` bits behind them never changed in the rtl check's random runs, so they rest on the bench alone. Four crossings are listed as scheme other, which sign-off does not verify: `scan_out` in gen4 and gen3, the clock mux's control flops that `clk_rst_n` clears directly, and the last stages of the core and host reset synchronizers.
- The core and host reset synchronizers fork after their second stage into the internal last stage and the port copy (`port_released`). The two copies can disagree for a cycle only when the second stage is itself unresolved, so they have the protection of a two-stage synchronizer against each other. The assertion in `rse_reset_sync` checks their agreement in simulation only, and sign-off's reset check does not accept the fork, so both are listed as scheme other.
- The line limit can discard a ring with buffers under a long fabric stall once one of its entries has found no buffer, and also a ring of back-to-back 13-byte frames at the reset limit with the fabric at full speed (`doc/design_review.rst`, row T1). No bench case sends either.
- Mutants that survive in the last run (a1ba530), each without a test that catches it, and why none can be written from the interface: the aligner's byte enable 32 of a spilled line stuck at 1 (writes only a byte that a later byte overwrites or that gets no strobe); `tables_ready` stuck at 1 in `rse_arrival` (raises `tl_ready` one cycle earlier within the interface's 300 cycles); a drain readiness bit stuck at 1 (the request check cancels the extra pick, so it costs only cycles, and hand-made cases gave the same cycle counts); `!in_write` in the write crossing's flush (shown unable to reach the ports by `make proof`); the streaming term of `head_new` in `rse_ingress` (a configuration access then waits for a gap in traffic, which the interface does not bound); and the shadow clear on a ring's enable inverted in `rse_store` (by reasoning, not proof: the stray count is overwritten before it is read).
