#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_sim
from netlist_sim import SimulationError

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TAG = "bench_case"

# the flags with which the sign-off command builds the bench
VERILATOR_FLAGS = [
    "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
    "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--cc", "--main",
    "--exe", "--prefix", "Vbench", "-o", "bench", "--x-initial", "unique", "--x-assign", "unique",
    "--output-groups", "3", "--output-split-cfuncs", "1000",
]

failure_pattern = re.compile(r"BENCH FAIL|%Error|Assertion failed|\$error|Segmentation fault|Aborted")
simulator_pattern = re.compile(r"^- (S i m u l a t i o n|Verilator:|\S+:\d+: Verilog \$finish)")


def bench_sources(design):
    bench = design["bench"]
    rtl = []
    for pattern in design["files"]:
        matches = sorted(glob.glob(pattern))
        if not matches:
            raise SimulationError(f"design.json names {pattern}, which matches nothing")
        rtl += matches
    return rtl, bench["files"], bench["top"]


def build(options, design):
    rtl, bench_files, top = bench_sources(design)
    os.makedirs(options.build, exist_ok=True)
    sources = netlist_sim.macro_models(ROOT) + netlist_sim.cell_models("", options.build) + rtl + bench_files
    obj = os.path.join(options.build, "obj")
    command = ["verilator"] + VERILATOR_FLAGS + ["--Mdir", obj, "--top-module", top,
                                                 "-Itb", "-Irtl", "-I."] + sources
    log = os.path.join(options.build, "build.log")
    with open(log, "w") as out:
        if subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode != 0:
            raise SimulationError(f"verilator failed, see {log}")
        make = ["make", "-s", "-C", obj, "-f", "Vbench.mk", f"-j{options.jobs}", "OPT_FAST=-O1",
                "OPT_GLOBAL=-O1", "OBJCACHE="]
        if subprocess.run(make, stdout=out, stderr=subprocess.STDOUT).returncode != 0:
            raise SimulationError(f"the bench did not compile, see {log}")
    return os.path.join(obj, "bench")


def run(options, design, image):
    period = design["clocks"][0]["period_ns"]
    log = os.path.join(options.build, f"run_{options.case}.log")
    command = [image, "+verilator+seed+1", f"+test={options.case}", f"+period_ns={period:g}"]
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=options.timeout)
    except subprocess.TimeoutExpired:
        raise SimulationError(f"the run did not end within {options.timeout} s")
    with open(log, "w") as out:
        out.write(result.stdout)
    return result.returncode, result.stdout.splitlines()


def judge(status, lines):
    """Sign-off's rule for a bench run: its last line is BENCH PASS, with no failure before it."""
    failures = [line for line in lines if failure_pattern.search(line)]
    bench_lines = [line for line in lines if line.strip() and not simulator_pattern.match(line)]
    verdicts = [line for line in bench_lines if line.startswith("BENCH PASS") or line.startswith("BENCH FAIL")]
    problems = []
    if status != 0:
        problems.append(f"the bench exited with status {status}")
    if not verdicts:
        problems.append("no verdict line in the log")
    elif bench_lines[-1] != "BENCH PASS" and not failures:
        problems.append(f"last line is not BENCH PASS: {bench_lines[-1]}")
    return failures, problems


def main():
    parser = argparse.ArgumentParser(description="one case of tests/cases/ on the sign-off bench, built alone")
    parser.add_argument("case", help="case name, tests/cases/CASE.txt")
    parser.add_argument("--build", default="build/bench_case")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=600)
    options = parser.parse_args()

    os.chdir(ROOT)
    netlist_sim.need_tools("verilator", "make")
    if not os.path.isfile(os.path.join("tests", "cases", options.case + ".txt")):
        raise SimulationError(f"no case tests/cases/{options.case}.txt")
    with open("design.json") as handle:
        design = json.load(handle)

    image = build(options, design)
    status, lines = run(options, design, image)
    failures, problems = judge(status, lines)
    for line in failures:
        print(f"{TAG}: {line}")
    for problem in problems:
        print(f"{TAG}: FAIL {options.case}: {problem}")
    if failures or problems:
        print(f"{TAG}: FAIL {options.case}: {len(failures)} failure lines, log in "
              f"{options.build}/run_{options.case}.log")
        return 1
    print(f"{TAG}: PASS {options.case}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (SimulationError, OSError, KeyError, ValueError) as error:
        print(f"{TAG}: FAIL {error}")
        sys.exit(1)
