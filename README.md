# Murrelet-RSE

Murrelet-RSE is the receive frame reassembly and scatter engine of a USB4 host interface. It takes transport-layer packets from the router's host adapter on a 128-bit valid/ready link, reassembles the frames of 64 receive rings into 64-byte lines, and writes them into host buffers as a 256-bit AXI4 write master. Descriptors arrive on a credit-based fill link and buffer completions leave on a completion link. It is one flat ASAP7 block, `murrelet_rse`, with 20 SRAM macros, to be closed at 1.0 GHz in Gen4, 500 MHz in Gen3 and in scan shift on one layout.

![Placed layout of run 3: line macros along the north edge, arrival logic (blue) between them, store (green), write crossing and AXI writer (orange) by the east edge, registers (purple)](runs/placed.png)

The design is not signed off. The RTL, testbench, protocol models and constraints are complete, and the flow runs through placement. Clock trees, routing, the hand-off views and the full sign-off run are not built yet. Each figure below names the run or commit that gave it. Runs 2 and 3 are recorded in `runs/`; run 2 is the CI run of commit 0b16bb0 on a clean checkout, and run 3 is `make place` on commit 9dad836.

## Targets and results

| Target | Required | Measured | Source |
| --- | --- | --- | --- |
| Function | every bench run passes | 12 of 12 runs pass on the RTL | `signoff --only bench` on 1ae4e6b, and the CI run of 0b16bb0 |
| Throughput | at most 17 cycles per 256-byte packet | 17.0 (`bench_packet_cycles`), also 17.0 with 100 ns B latency and credits | `signoff --only bench` on 1ae4e6b |
| Mutants | 26 of 30 caught, 14 of 20 in control logic | pass, three survivors (Open items) | `signoff --only mutants` on 1ae4e6b |
| Coverage | 90% of lines and branches | 99.3% of lines, 98.9% of branches | `signoff --only coverage` on the RTL of 0b16bb0 |
| Protocol models | no error, under 5 minutes each | message model 2,160,524 states in 65 s, pipeline model 906,816 states in 9 s | `make model` on 3a2f18a |
| No unknown control output after reset | none | none in 8,000 clk_core cycles | `scripts/xcheck.sh` in CI |
| Beat to open-line store | within 7 cycles | at most 7 cycles (6 without a configuration access), held by an assertion in `rse_arrival` that every bench run checks | `signoff --only bench` on e96eca8 |
| Setup at SS, gen4 | slack 0 at sign-off (about -50 ps at placement) | WNS -136.8 ps, TNS -29.7 ns | run 3, placement |
| Setup at SS, gen3 | slack 0 | met | run 3, placement |
| Shift mode | slack 0 | constraints pass `signoff --early` in all three modes; not timed after placement | run 2 |
| Hold at FF, skew 80 ps, insertion 380 ps and 350 ps | | not run: no clock tree yet | |
| SLVT share | at most 28% of cells | 0% (no SLVT cell; 93% LVT, 7% RVT) | run 3 |
| Starting utilization | 56% | 56.2% at the floorplan, 62% after placement | run 3 |
| Outline | 4:3, long side west to east | 248.40 x 186.30 um core, checked by `scripts/check_floorplan.py` | runs 2 and 3 |
| Pin edges | router links west, AXI east, APB, clocks and scan south | as required, checked by `scripts/check_floorplan.py` | run 2 |
| Signal layers | M1 to M7, M8 and M9 for power | set in the flow; not routed yet | |
| Static IR drop | within 3% per rail | not run | |
| Size | about 50,000 placed cells (ceiling 100,000) | 77,925 synthesized, 85,628 placed with `OPEN_LINES` = 2 | run 3 |
| Rate switch on the routed netlist | no beat lost or duplicated, no clk_core pulse under 0.5 ns | passes on the RTL (`rate` run); netlist and pulse check not run | |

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
| `make ci` | the test command, run by `.ci/run`: sign-off of lock, design, bench and mutants, the four-state reset check and its bad input, the flow through placement, `signoff run --early` on the placed database, the floorplan check and the bad inputs of the floorplan and constraint checks |
| `make bench` | sign-off of lock, design and bench alone |
| `make place` | synthesis, floorplan, power grid, scan flop swap and placement into `build/flow/` |
| `make xcheck` | the four-state reset check in Icarus |
| `make model` | the Murphi protocol models (outside CI) |
| `make picture` | the layout picture above, from the placed database |

Each flow stage runs again when the content of one of its inputs changes, not its date.

## Open items

- Gen4 setup at placement misses the target of about -50 ps (see the table and `runs/`).
- The line limit can still discard a ring with buffers under a long fabric stall once one of its entries has found no buffer (`doc/design_review.rst`, row T1). The fix of row T2 (back-pressure at the port with an 18-entry line queue) added about 9,200 synthesized cells, and no bench case yet sends the pattern of row T2.
- The block is about 86,000 placed cells against the planned 50,000; `OPEN_LINES` is at its smallest value.
- Mutants that survive the bench in the last run: `!in_write` stuck at 1 in the write crossing's flush, which a host reset between the two beats of a write would show and no test yet times; the aligner's byte enable 32 of a spilled line stuck at 1, which writes only a byte that a later byte overwrites or that gets no strobe; and `tables_ready` stuck at 1 in `rse_arrival`, which raises `tl_ready` one cycle earlier within the 300 cycles that the interface allows.
- Not built yet: scan chain stitching and the shift simulation, clock trees, routing, the port-timing check with the partners' insertion delay, the rate-switch run on the routed netlist with the clk_core pulse check, IR drop, DRC, LVS, the hand-off views and `make signoff`. Coverage joins CI at RTL freeze.
