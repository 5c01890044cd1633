#!/usr/bin/env python3

import argparse
import concurrent.futures
import math
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

INSERTION_LIMIT = {"clk_core": 380.0, "clk_host": 350.0, "pclk": 350.0}
SKEW_LIMIT = 80.0
TREES = ["clk_core", "clk_host", "pclk"]

CLOCK_SESSIONS = [(mode, corner) for mode in ("gen4", "gen3", "shift") for corner in ("SS", "FF")]
PORT_SESSIONS = [("gen4", "SS"), ("gen3", "SS"), ("gen4", "FF"), ("gen3", "FF")]
INTERFACES = ["transport", "descriptor", "completion", "axi", "apb"]
REVIEW_PORTS = ["axi_wdata", "axi_wstrb", "dl_ready", "cl_data"]


class CheckError(Exception):
    pass


def run_session(script, mode, corner, result, args, extra=None):
    environment = dict(os.environ)
    environment.update(extra or {})
    environment.update({
        "PLATFORM_DIR": args.platform,
        "DATABASE": str(Path(args.database).resolve()),
        "SPEF": str(Path(args.spef).resolve()) if args.spef else "",
        "OVERRIDE": str(Path(args.override).resolve()) if args.override else "",
        "MODE": mode,
        "CORNER": corner,
        "RESULT": str(result),
    })
    log = result.with_suffix(".log")
    result.unlink(missing_ok=True)
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(ROOT / "scripts" / script)]
    try:
        with open(log, "w") as output:
            finished = subprocess.run(command, cwd=ROOT, env=environment, stdout=output,
                                      stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return f"{mode} {corner}: timed out after {args.timeout} s (log {log})"
    if finished.returncode != 0 or not result.exists():
        tail = log.read_text(errors="replace").strip().splitlines()[-5:]
        return f"{mode} {corner}: openroad exited {finished.returncode} (log {log})\n  " + "\n  ".join(tail)
    return None


def run_sessions(script, sessions, prefix, args, extra=None, only=True):
    if args.only and only:
        sessions = [session for session in sessions if f"{session[0]}:{session[1]}" in args.only]
        if not sessions:
            raise CheckError(f"no {prefix} session matches {', '.join(args.only)}")
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    results = {session: out / f"{prefix}_{session[0]}_{session[1]}.tsv" for session in sessions}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(run_session, script, *session, results[session], args,
                               (extra or {}).get(session)): session
                   for session in sessions}
        failures = [future.result() for future in futures]
    failures = [failure for failure in failures if failure]
    if failures:
        raise CheckError("sessions that did not finish:\n" + "\n".join(failures))
    return results


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        raise CheckError(f"{where}: not a finite number: {text!r}")
    return value


def read_clocks(results):
    rows = []
    parasitics = set()
    for (mode, corner), path in results.items():
        lines = [line for line in path.read_text().splitlines() if line.strip()]
        found = []
        for line in lines:
            fields = line.split("\t")
            if len(fields) != 9:
                raise CheckError(f"{path}: unparsed line: {line!r}")
            tree, clock, registers, macros, latest, latest_pin, earliest, earliest_pin, source = fields
            if tree not in TREES:
                raise CheckError(f"{path}: unknown tree {tree}")
            sinks = int(registers) + int(macros)
            if sinks == 0:
                raise CheckError(f"{mode} {corner}: no clock pins found on {tree}")
            latest = number(latest, path)
            earliest = number(earliest, path)
            parasitics.add(source)
            found.append(tree)
            rows.append({
                "mode": mode, "corner": corner, "tree": tree, "clock": clock,
                "registers": int(registers), "macros": int(macros),
                "insertion": latest, "latest_pin": latest_pin,
                "skew": latest - earliest, "earliest_pin": earliest_pin,
            })
        if sorted(found) != sorted(TREES):
            raise CheckError(f"{path}: expected one line for each of {', '.join(TREES)}, found {found}")
    return rows, parasitics


def check_clocks(args):
    results = run_sessions("check_clocks.tcl", CLOCK_SESSIONS, "clocks", args)
    rows, parasitics = read_clocks(results)

    print(f"check_clocks: {args.database}, parasitics {', '.join(sorted(parasitics))}")
    if args.override:
        print(f"check_clocks: override {args.override}")
    header = ["mode", "corner", "tree", "clock", "registers", "macros",
              "insertion (ps)", "limit", "skew (ps)", "limit", "result"]
    table = []
    over = []
    for row in rows:
        limit = INSERTION_LIMIT[row["tree"]]
        problems = []
        if row["insertion"] > limit:
            problems.append(("insertion", f"insertion {row['insertion']:.1f} ps at {row['latest_pin']} "
                                          f"over {limit:.0f}"))
        if row["skew"] > SKEW_LIMIT:
            problems.append(("skew", f"skew {row['skew']:.1f} ps ({row['latest_pin']} to {row['earliest_pin']}) "
                                     f"over {SKEW_LIMIT:.0f}"))
        table.append([row["mode"], row["corner"], row["tree"], row["clock"], row["registers"], row["macros"],
                      f"{row['insertion']:.1f}", f"{limit:.0f}", f"{row['skew']:.1f}", f"{SKEW_LIMIT:.0f}",
                      "over" if problems else "pass"])
        over += [(f"{row['tree']}.{measure}.{row['corner']}",
                  f"{row['mode']} {row['corner']} {row['tree']}: {problem}") for measure, problem in problems]
    print_table(header, table)
    for item, line in over:
        print(f"check_clocks: {line} [{item}]")
    return [item for item, _ in over]


# The partner's tree is built to the same target on the same die, so its clock
# arrives at the target at SS and, at FF, at the target scaled by the block's
# own FF to SS insertion ratio, tree by tree.
def partner_insertions(args):
    sessions = PORT_SESSIONS
    if args.only:
        sessions = [session for session in sessions if f"{session[0]}:{session[1]}" in args.only]
        if not sessions:
            raise CheckError(f"no ports session matches {', '.join(args.only)}")
    partner = {}
    fast_modes = sorted({mode for mode, corner in sessions if corner == "FF"})
    if fast_modes:
        needed = [(mode, corner) for mode in fast_modes for corner in ("SS", "FF")]
        clock_out = argparse.Namespace(**vars(args))
        clock_out.out = str(Path(args.out) / "partner")
        results = run_sessions("check_clocks.tcl", needed, "clocks", clock_out, only=False)
        rows, _ = read_clocks(results)
        insertion = {(row["mode"], row["corner"], row["tree"]): row["insertion"] for row in rows}
    for mode, corner in sessions:
        values = {}
        for tree, target in INSERTION_LIMIT.items():
            if corner == "SS":
                values[tree] = target
            else:
                slow = insertion[(mode, "SS", tree)]
                if slow <= 0:
                    raise CheckError(f"{mode} SS: {tree} insertion {slow:.1f} ps, no ratio")
                values[tree] = target * insertion[(mode, "FF", tree)] / slow
        partner[(mode, corner)] = values
    return partner


def check_ports(args):
    partner = partner_insertions(args)
    extra = {session: {"PARTNER_INSERTION": " ".join(f"{tree} {value:.1f}" for tree, value in values.items())}
             for session, values in partner.items()}
    results = run_sessions("check_ports.tcl", PORT_SESSIONS, "ports", args, extra)
    failures = []
    groups = {}
    parasitics = set()
    for (mode, corner), path in results.items():
        lines = [line for line in path.read_text().splitlines() if line.strip()]
        if not lines:
            raise CheckError(f"{path}: no ports")
        for line in lines:
            fields = line.split("\t")
            if len(fields) != 7:
                raise CheckError(f"{path}: unparsed line: {line!r}")
            port, interface, direction, state, setup, hold, source = fields
            if interface not in INTERFACES or direction not in ("input", "output"):
                raise CheckError(f"{path}: unparsed line: {line!r}")
            parasitics.add(source)
            group = groups.setdefault((mode, corner, interface, direction), {
                "ports": 0, "constant": 0, "setup": None, "hold": None})
            group["ports"] += 1
            if state in ("constant", "unloaded"):
                group["constant"] += 1
                continue
            bus = re.sub(r"\[\d+\]$", "", port)
            if state != "timed":
                failures.append((float("-inf"), f"{bus}.untimed.{corner}",
                                 f"{mode} {corner}: {port} is not timed"))
                continue
            for kind, text in (("setup", setup), ("hold", hold)):
                if kind == "setup" and corner != "SS":
                    if text != "-":
                        raise CheckError(f"{path}: unparsed line: {line!r}")
                    continue
                if text == "none":
                    failures.append((float("-inf"), f"{bus}.untimed.{corner}",
                                     f"{mode} {corner}: {port} has no {kind} path"))
                    continue
                slack = number(text, path)
                if group[kind] is None or slack < group[kind][0]:
                    group[kind] = (slack, port)
                if slack < 0:
                    failures.append((slack, f"{bus}.{kind}.{corner}",
                                     f"{mode} {corner}: {kind} slack {slack:.1f} ps at {port}"))

    for (mode, corner), path in results.items():
        compare_report(path.with_suffix(".rpt"), mode, corner, groups)

    print(f"check_ports: {args.database}, parasitics {', '.join(sorted(parasitics))}")
    for (mode, corner), values in partner.items():
        print(f"check_ports: partner insertion {mode} {corner}: "
              + ", ".join(f"{tree} {value:.1f} ps" for tree, value in values.items()))
    if args.override:
        print(f"check_ports: override {args.override}")
    header = ["mode", "corner", "interface", "direction", "ports", "unused",
              "setup (ps)", "at", "hold (ps)", "at", "result"]
    table = []
    for mode, corner in results:
        for interface in INTERFACES:
            for direction in ("input", "output"):
                group = groups.get((mode, corner, interface, direction))
                if group is None:
                    continue
                cells = [mode, corner, interface, direction, group["ports"], group["constant"]]
                negative = False
                for kind in ("setup", "hold"):
                    if group[kind] is None:
                        cells += ["-", "-"]
                    else:
                        cells += [f"{group[kind][0]:.1f}", group[kind][1]]
                        negative |= group[kind][0] < 0
                table.append(cells + ["negative" if negative else "pass"])
    print_table(header, table)
    failures = [(item, f"{line} [{item}]") for slack, item, line in sorted(failures)]
    listing = Path(args.out) / "ports_failures.txt"
    listing.write_text("".join(line + "\n" for _, line in failures))
    for _, line in failures[:20]:
        print(f"check_ports: {line}")
    if len(failures) > 20:
        print(f"check_ports: {len(failures) - 20} more, in {listing}")

    if not args.override and not args.only:
        review_report(args)
    return [item for item, _ in failures]


def report_slacks(path, pattern):
    if not path.exists():
        raise CheckError(f"missing report {path}")
    sections = re.split(pattern, path.read_text(), flags=re.MULTILINE)
    slacks = {}
    for title, body in zip(sections[1::2], sections[2::2]):
        found = re.findall(r"^\s*(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)", body, flags=re.MULTILINE)
        if len(found) > 1 or not found and "No paths found." not in body:
            raise CheckError(f"{path}: unparsed section {title}")
        slacks[title] = float(found[0]) if found else None
    return slacks


# The worst path that report_checks finds for each interface must be the
# worst port slack, so that a port missed by either shows.
def compare_report(path, mode, corner, groups):
    slacks = report_slacks(path, r"^(\w+ (?:input|output), (?:setup|hold))$")
    for (group_mode, group_corner, interface, direction), group in groups.items():
        if (group_mode, group_corner) != (mode, corner):
            continue
        for kind in ("setup", "hold") if corner == "SS" else ("hold",):
            title = f"{interface} {direction}, {kind}"
            if title not in slacks:
                raise CheckError(f"{path}: no section {title}")
            expected = group[kind][0] if group[kind] else None
            found = slacks[title]
            if (expected is None) != (found is None) or expected is not None and abs(expected - found) > 0.1:
                raise CheckError(f"{mode} {corner} {title}: report_checks gives {found}, the ports {expected}")


def review_report(args):
    out = Path(args.out)
    result = out / "review_gen4_SS.rpt"
    failure = run_session("report_port_paths.tcl", "gen4", "SS", result, args)
    if failure:
        raise CheckError("review report: " + failure)
    slacks = report_slacks(result, r"^to (\S+)$")
    if sorted(slacks) != sorted(REVIEW_PORTS):
        raise CheckError(f"{result}: expected sections for {', '.join(REVIEW_PORTS)}, found {sorted(slacks)}")
    print(f"check_ports: gen4 SS setup against the mean clock arrival, in {result}")
    print_table(["port", "setup (ps)"], [[name, "no path" if slacks[name] is None else f"{slacks[name]:.1f}"]
                                         for name in REVIEW_PORTS])


def print_table(header, rows):
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(str(header[column])), *(len(row[column]) for row in rows)) if rows else len(header[column])
              for column in range(len(header))]
    print("  ".join(str(title).ljust(width) for title, width in zip(header, widths)).rstrip())
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())


def main():
    parser = argparse.ArgumentParser(description="clock tree and port timing checks of the project")
    parser.add_argument("check", choices=["clocks", "ports"])
    parser.add_argument("--database", required=True, help="database with a clock tree")
    parser.add_argument("--spef", help="extracted parasitics; without it they are estimated from placement")
    parser.add_argument("--override", help="Tcl read after the constraints, for the bad cases")
    parser.add_argument("--out", default=str(ROOT / "build" / "checks"))
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--only", action="append", metavar="MODE:CORNER", help="run only these sessions")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    name = f"check_{args.check}"
    try:
        for path in (args.database, args.spef, args.override):
            if path and not Path(path).is_file():
                raise CheckError(f"missing file {path}")
        if not Path(args.platform, "setRC.tcl").is_file():
            raise CheckError(f"no ASAP7 platform at {args.platform}")
        items = check_clocks(args) if args.check == "clocks" else check_ports(args)
    except CheckError as error:
        print(f"{name}: cannot run: {error}")
        return 1
    if items:
        print(f"{name}: FAIL items {' '.join(sorted(set(items)))}")
        return 1
    print(f"{name}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
