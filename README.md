# Murrelet-RSE

Murrelet-RSE is the receive frame reassembly and scatter engine of a USB4 host interface. It takes transport-layer packets from the router's host adapter on a 128-bit valid/ready link, reassembles the frames of 64 receive rings into 64-byte lines, and writes them into host buffers as a 256-bit AXI4 write master. Descriptors arrive on a credit-based fill link and buffer completions leave on a completion link. It is one flat ASAP7 block, `murrelet_rse`, with 20 SRAM macros, to be closed at 1.0 GHz in Gen4, 500 MHz in Gen3 and in scan shift on one layout.

![Final layout of run 12: line macros along the north edge, arrival logic (blue) between them, store (green), write crossing and AXI writer (orange) by the east edge, registers (purple)](runs/routed.png)

The design is not signed off. The RTL is frozen at commit 9c27a9b (see `doc/specification.rst`), and the outline with it. The testbench, protocol models, constraints and every flow stage to GDS and the hand-off views are in place, and `make signoff` runs them all with the sign-off command and the project's own checks. Run 12 is the first to reach the end of the flow: detailed routing of run 11's global-route database to no markers, the ECO in gen4, the final database, GDS and views, and `signoff run --record`. The detailed router ended with no markers, DRC, LVS, the power grid, placement, the bench on the final netlist (the rate switch included), equivalence and crossings pass. gen4 misses setup by 21.2 ps at split clock gate enables, shift misses hold by 0.09 ps, and the clock trees, port timing, slew at the gates' test enables, the rtl check, the chain length and the cell count are open in `signoff/pending`. Each figure names the run or commit that gave it, and the runs are recorded in `runs/`.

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
| Setup at SS, gen4 | slack 0 at sign-off (about -50 ps at placement) | -21.2 ps (116 endpoints, TNS -0.61 ns) in sign-off's timing of the final layout, all at split clock gate enables; -68.4 ps before the ECO; -19.5 ps at placement with the synthesis of 2e833bf (CI) | run 12 |
| Setup at SS, gen3 | slack 0 | met on the final layout | run 12 |
| Hold at FF | slack 0 | met in gen4 and gen3 on the final layout (161 hold buffers in the ECO); shift misses by 0.09 ps at one endpoint | run 12 |
| Shift mode | slack 0 | setup met; hold as above | run 12 |
| Skew 80 ps, insertion 380 ps (clk_core) and 350 ps | | clk_core 492.0 ps and 92.8 ps at SS in gen4 (491.7 and 92.8 ps in gen3, 510.6 and 92.9 ps in shift), 290.8 ps and 54.1 ps at FF; clk_host 309.3 ps and 65.6 ps (376.5 ps in shift); pclk 157.9 ps and 7.0 ps (`make check_clocks` on the final layout and SPEF) | run 12 |
| Port timing with the partner's insertion delay | slack 0 | at SS every port meets hold and every port but `axi_awready` (-60.6 ps) meets setup; at FF, where the block's clk_core tree (291 ps) is earlier than the partner's 380 ps, outputs miss hold by up to 148.2 ps (`axi_awaddr`; `cl_data` -117.8 ps, `apb_prdata` -106.6 ps, `tl_ready` -103.8 ps, `dl_ready` -51.8 ps); the R9 setup paths to `axi_wdata`, `axi_wstrb`, `dl_ready` and `cl_data` against the mean clock arrival have 250.1, 257.2, 282.6 and 295.1 ps (`make check_ports` on the final layout and SPEF) | run 12 |
| SLVT share | at most 28% of cells | 0% of 105,205 cells on the final layout (93,271 LVT and 11,934 RVT in the netlist) | run 12, `scripts/check_floorplan.py` |
| Starting utilization | 56% | 56.0% at the floorplan, 62% after placement, 65.1% on the final layout | runs 9 and 12 |
| Outline | 4:3, long side west to east, fixed at RTL freeze | die 270.00 x 202.50 um (54,675 um2), core 261.36 x 196.02 um, checked by `scripts/check_floorplan.py` | run 9 |
| Pin edges | router links west, AXI east, APB, clocks and scan south | as required, checked by `scripts/check_floorplan.py` | run 9 |
| Scan chains | 8, none across a domain, at most about 1,600 flops | 8 chains, none across a domain, stitched along the tree's leaves, but 4,419 to 4,446 flops in each clk_core chain (27,763 scan flops); all 8 shift intact on the final netlist (4,646 cycles) | run 12, `scripts/scan_shift.py` |
| Signal layers | M1 to M7, M8 and M9 for power | M2 to M7 for signals, set in the flow; global route without overflow, detailed route to no markers (966,382 um of wire, 1,304,430 vias); DRC passes on the windows that sign-off draws | run 12 |
| Static IR drop | within 3% per rail | not run; feed points under bumps at a 50 um pitch in `signoff/bumps.toml` | |
| Size | about 50,000 placed cells (ceiling 100,000) | 87,171 synthesized, 93,768 placed with `OPEN_LINES` = 2, 105,225 in the final netlist after the split clock gates, the repairs and the ECO (run 9: 128,684 after global route) | runs 11 and 12 |
| Rate switch | no beat lost or duplicated, no clk_core pulse under 0.5 ns | the bench's rate run passes on the final netlist in sign-off's gatesim; shortest clk_core pulses 0.500 ns high and low through both switches, on the RTL (`make rate_pulse`, in CI) | run 12 |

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

- Run 12 is the first `make signoff` to reach a final database and GDS (see `runs/012_first_signoff.rst`); the checks that its sign-off run had judged when these figures were taken are in that record, and the last ones (macros, routing, IR drop, clocks and the SDC audits) and `runs/signoff.csv` are still to come. The stale rows of `signoff/pending` that named a missing database are removed, since their checks now pass.
- rtl fails on run 12's netlist as on run 11's, because synthesis widened register arrays into single words and recoded the register block's state machine, so the check could not pair their flops with the RTL's. Synthesis now keeps the RTL's flop names (no FSM recoding, `memory -nowiden`, read ports left unregistered, 2e833bf), and on the floorplan netlist of that synthesis every rtl item passes, with 0 differences in 64 random runs of 20,000 cycles. Three constant flops that synthesis removes (bit 0 of the close status stages) are listed under `[[retimed]]`, and 8 of the 18 `queue_status` bits behind them never changed in the random runs, so they rest on the bench alone. No routed netlist of this synthesis exists yet. Four crossings are listed as scheme other, which sign-off does not verify: `scan_out` in gen4 and gen3, the clock mux's control flops that `clk_rst_n` clears directly, and the last stages of the core and host reset synchronizers.
- The core and host reset synchronizers fork after their second stage into the internal last stage and the port copy (`port_released`). The two copies can disagree for a cycle only when the second stage is itself unresolved, so they have the protection of a two-stage synchronizer against each other. The assertion in `rse_reset_sync` checks their agreement in simulation only, and sign-off's reset check does not accept the fork, so both are listed as scheme other.
- The flow's first run to the end met three faults after routing: no fillers for the RVT implant of the repairs' buffers (DPL-0050), a stock-flow helper that OpenROAD lacks in the final stage, and a GDS name that klayout could not read as GDS. Each is fixed (d8734f8, aeeeae9, 86b616c). The supply feed points in `signoff/bumps.toml` were from an earlier grid and are now taken from run 12's final database.
- gen4 misses setup by 21.2 ps (TNS -0.61 ns) on run 12's final layout with the final stage's SPEF, at the enables of split clock gate copies (`u_store.head_select[179]` to `_140752__part77/ENA`); the ECO's setup repair, limited to the worst path, moved it from -68.4 ps to -25.6 ps. gen3 setup and hold in gen4 and gen3 are met on that report, and shift misses hold by 7.2 ps (TNS -29 ps), since the ECO repairs gen4 alone.
- The final netlist of run 12 has 105,225 cells, past the 100,000-cell ceiling; the split clock gates, their enable buffers and the hold buffers account for most of the growth over the 93,768 placed cells.
- The clk_core tree misses its 380 ps insertion delay and 80 ps skew at SS (492.0 ps and 92.8 ps on run 12's final layout; 554.6 ps and 114.9 ps on run 11's placement estimate), and clk_host misses 350 ps in shift (376.5 ps). Both meet at FF, where the block's outputs then miss hold against the partner's later clock by up to 148.2 ps.
- The six clk_core chains hold 4,419 to 4,446 flops each against the plan's 1,600, because the eight scan ports are fixed and the design has 27,763 scan flops (run 12).
- The line limit can discard a ring with buffers under a long fabric stall once one of its entries has found no buffer, and also a ring of back-to-back 13-byte frames at the reset limit with the fabric at full speed (`doc/design_review.rst`, row T1). No bench case sends either.
- The block is 93,768 placed cells (run 11) against the planned 50,000; `OPEN_LINES` is at its smallest value, and the line queue of review row T2 added about 7,500 flops.
- Mutants that survive in the last run (a1ba530), each without a test that catches it, and why none can be written from the interface: the aligner's byte enable 32 of a spilled line stuck at 1 (writes only a byte that a later byte overwrites or that gets no strobe); `tables_ready` stuck at 1 in `rse_arrival` (raises `tl_ready` one cycle earlier within the interface's 300 cycles); a drain readiness bit stuck at 1 (the request check cancels the extra pick, so it costs only cycles, and hand-made cases gave the same cycle counts); `!in_write` in the write crossing's flush (shown unable to reach the ports by `make proof`); the streaming term of `head_new` in `rse_ingress` (a configuration access then waits for a gap in traffic, which the interface does not bound); and the shadow clear on a ring's enable inverted in `rse_store` (by reasoning, not proof: the stray count is overwritten before it is read).
