#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_sim
from netlist_sim import SimulationError

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TAG = "rate_pulse"
BENCH = "rse_rate_pulse_tb"
SHORTEST_NS = 0.5
MIN_EDGES = 1000
MIN_GEN3_PULSES = 100
SWITCHES = 2

result_patterns = {
    "counts": re.compile(r"rate_pulse: packets (\d+), completions (\d+), credits (\d+), AXI writes (\d+), switches (\d+)"),
    "edges": re.compile(r"rate_pulse: edges (\d+), unknown (\d+), high pulses over 0\.9 ns (\d+)"),
    "high": re.compile(r"rate_pulse: shortest high ([\d.e+]+) ns at ([\d.]+) ns"),
    "low": re.compile(r"rate_pulse: shortest low ([\d.e+]+) ns at ([\d.]+) ns"),
    "end": re.compile(r"rate_pulse end: (\d+) errors"),
}
report_lines = [
    re.compile(r"rate_pulse: switch to Gen[34] with \d+ of \d+ completions outstanding, \d+ AXI writes unanswered"),
    re.compile(r"rate_pulse: at the switch \d+ beats sent, \d+ W beats written"),
    re.compile(r"rate_pulse: rate_ack followed rate_sel to [01] after [\d.]+ ns"),
    re.compile(r"rate_pulse: from rate_sel to 10 ns after the links moved, shortest high [\d.e+]+ ns, "
               r"shortest low [\d.e+]+ ns"),
    re.compile(r"rate_pulse: beats sent \d+, W beats written \d+, host bytes written \d+ of \d+"),
]
known_lines = report_lines + [
    re.compile(r"rate_pulse: links ready at [\d.]+ ns"),
    re.compile(r"rate_pulse: short (high|low) pulse of [\d.]+ ns ending at [\d.]+ ns"),
    re.compile(r"rate_pulse: clock net is \S+ at [\d.]+ ns"),
    re.compile(r"rate_pulse: FAIL .*"),
    re.compile(r".*: \$finish called at .*"),
]


def clock_net(netlist_text):
    """The mux output by its name in the flat netlist."""
    if re.search(r"^\s*wire\s+clk_core\s*;", netlist_text, re.M):
        return "clk_core"
    candidates = sorted(set(re.findall(r"^\s*wire\s+\\(\S*clk_core)\s*;", netlist_text, re.M)), key=len)
    if not candidates:
        raise SimulationError("no net named clk_core in the netlist")
    return candidates[0]


def rewire(netlist_path, changes_path):
    """Reconnect pins of the netlist copy, one "instance pin net" a line."""
    if not os.path.isfile(changes_path):
        raise SimulationError(f"no file {changes_path}")
    changes = []
    with open(changes_path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split("#")[0].split()
            if not fields:
                continue
            if len(fields) != 3:
                raise SimulationError(f"{changes_path}:{number}: expected instance, pin and net")
            changes.append(fields)
    if not changes:
        raise SimulationError(f"no changes in {changes_path}")
    with open(netlist_path) as handle:
        text = handle.read()
    spans = {name: (pins, span) for _, name, pins, span in netlist_sim.instances(text)}
    for instance, pin, net in changes:
        if instance not in spans:
            raise SimulationError(f"no instance {instance} in the netlist")
        if pin not in spans[instance][0]:
            raise SimulationError(f"instance {instance} has no pin {pin}")
        declared = netlist_sim.escaped(net).strip()
        if not re.search(rf"^\s*(?:wire|input|output)\s+(?:\[\d+:\d+\]\s*)?{re.escape(declared)}\s*;", text, re.M):
            raise SimulationError(f"no net {net} in the netlist")

    # from the end of the file back, so that the spans still ahead stay valid
    for instance, pin, net in sorted(changes, key=lambda change: spans[change[0]][1][0], reverse=True):
        pins, (start, end) = spans[instance]
        body, count = re.subn(rf"\.{pin}\s*\(\s*(?:\\\S+|[^()\s]*)\s*\)", f".{pin}({netlist_sim.escaped(net)})",
                              text[start:end])
        if count != 1:
            raise SimulationError(f"cannot reconnect {instance}/{pin}")
        text = text[:start] + body + text[end:]
        print(f"{TAG}: {instance}/{pin} moved from {pins[pin]} to {net}")
    with open(netlist_path, "w") as out:
        out.write(text)


def judge(phase, lines):
    found = {}
    problems = []
    for line in lines:
        if not line.strip():
            continue
        matched = False
        for key, pattern in result_patterns.items():
            match = pattern.fullmatch(line)
            if match:
                found[key] = match.groups()
                matched = True
        if not matched and not any(pattern.fullmatch(line) for pattern in known_lines):
            problems.append(f"unparsed simulator line: {line}")
        if line.startswith("rate_pulse: FAIL") or line.startswith("rate_pulse: short ") \
                or line.startswith("rate_pulse: clock net is"):
            print(line)
        elif any(pattern.fullmatch(line) for pattern in report_lines):
            print(f"{TAG}: clk_g3 offset {phase} ns: {line[len(TAG) + 2:]}")
    missing = [key for key in result_patterns if key not in found]
    if missing:
        return problems + [f"no {', '.join(missing)} line in the log"]

    edges, unknown, gen3_pulses = (int(value) for value in found["edges"])
    switches = int(found["counts"][4])
    shortest_high = float(found["high"][0])
    shortest_low = float(found["low"][0])
    errors = int(found["end"][0])
    print(f"{TAG}: clk_g3 offset {phase} ns: {edges} edges, shortest high {shortest_high:.3f} ns "
          f"at {found['high'][1]} ns, shortest low {shortest_low:.3f} ns at {found['low'][1]} ns, "
          f"{gen3_pulses} Gen3 pulses, {switches} switches")
    if errors:
        problems.append(f"{errors} testbench errors")
    if edges < MIN_EDGES:
        problems.append(f"clk_core toggled {edges} times, fewer than {MIN_EDGES}")
    if unknown:
        problems.append(f"clk_core unknown {unknown} times")
    if switches != SWITCHES or gen3_pulses < MIN_GEN3_PULSES:
        problems.append(f"the switch did not happen: {switches} switches, {gen3_pulses} Gen3 pulses")
    if shortest_high < SHORTEST_NS:
        problems.append(f"high pulse of {shortest_high:.3f} ns, shorter than {SHORTEST_NS} ns")
    if shortest_low < SHORTEST_NS:
        problems.append(f"low pulse of {shortest_low:.3f} ns, shorter than {SHORTEST_NS} ns")
    return problems


def main():
    parser = argparse.ArgumentParser(description="clk_core pulse widths through a Gen4, Gen3, Gen4 rate switch")
    parser.add_argument("--netlist", help="gate netlist to simulate instead of the RTL")
    parser.add_argument("--mux", help="file that replaces rtl/rse_clock_mux.sv (RTL only)")
    parser.add_argument("--rewire", help="pins to reconnect in the netlist, one \"instance pin net\" a line")
    parser.add_argument("--phases", default="0.311,0.711", help="clk_g3 start offsets in ns, one run each")
    parser.add_argument("--build", default="build/rate_pulse")
    parser.add_argument("--timeout", type=int, default=3600)
    options = parser.parse_args()

    os.chdir(ROOT)
    os.makedirs(options.build, exist_ok=True)
    netlist_sim.need_tools("iverilog", "vvp")
    header = os.path.join(options.build, "clock_net.vh")

    if options.netlist:
        if options.mux:
            raise SimulationError("--mux applies to the RTL only")
        text, design = netlist_sim.wrap_netlist(options.netlist, options.build, plain=True)
        if options.rewire:
            rewire(design[0], options.rewire)
        net = clock_net(text)
        with open(header, "w") as out:
            out.write(f"`define CLOCK_NET dut.u_netlist.{netlist_sim.escaped(net)}\n")
        print(f"{TAG}: netlist {options.netlist}, clock net {net}")
    else:
        if options.rewire:
            raise SimulationError("--rewire applies to a netlist only")
        design = sorted(glob.glob("rtl/*.sv"))
        if not design:
            raise SimulationError("no RTL in rtl/")
        if options.mux:
            if not os.path.isfile(options.mux):
                raise SimulationError(f"no file {options.mux}")
            design = [options.mux if path == "rtl/rse_clock_mux.sv" else path for path in design]
            print(f"{TAG}: rtl/rse_clock_mux.sv replaced by {options.mux}")
        design += netlist_sim.cell_models("", options.build)
        with open(header, "w") as out:
            out.write("`define CLOCK_NET dut.clk_core\n")
        print(f"{TAG}: RTL, clock net clk_core")

    image = os.path.join(options.build, f"{BENCH}.vvp")
    sources = [header, os.path.join("tb", f"{BENCH}.sv")] + design + netlist_sim.macro_models(ROOT)
    netlist_sim.compile_icarus(BENCH, sources, image, os.path.join(options.build, "compile.log"))

    failed = False
    phases = [phase.strip() for phase in options.phases.split(",") if phase.strip()]
    if not phases:
        raise SimulationError("no clk_g3 offsets given")
    for phase in phases:
        log = os.path.join(options.build, f"sim_{phase}.log")
        lines = netlist_sim.run_vvp(image, [f"+g3_offset_ns={phase}"], log, options.timeout)
        for problem in judge(phase, lines):
            print(f"{TAG}: FAIL clk_g3 offset {phase} ns: {problem}")
            failed = True

    if failed:
        print(f"{TAG}: FAIL")
        return 1
    print(f"{TAG}: PASS no clk_core pulse shorter than {SHORTEST_NS} ns in {len(phases)} runs")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (SimulationError, OSError) as error:
        print(f"{TAG}: FAIL {error}")
        sys.exit(1)
