#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

DESIGN = "murrelet_rse"
MODES = ("gen4", "gen3", "shift")
CORNERS = ("SS", "FF")
SPEF_CORNERS = ("SS", "TT", "FF")
CLOCKS = ("clk_g4", "clk_g3", "clk_host", "pclk", "scan_clk")
MACROS = ("fakeram_256x128", "fakeregfile_64x64", "fakeram7_256x32", "fakeram7_128x64")
FLAVOURS = ("L", "R", "SL")
TIMEOUT = 3600


class HandoffError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise HandoffError(f"no file {path}")
    return path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def kit_libs(platform, corner):
    directory = os.path.join(platform, "lib", "NLDM")
    libs = []
    for flavour in ("LVT", "RVT", "SLVT"):
        for group, release in (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120")):
            libs.append(need(os.path.join(directory, f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_{release}.lib.gz")))
        libs.append(need(os.path.join(directory, f"asap7sc7p5t_SEQ_{flavour}_{corner}_nldm_220123.lib")))
    return libs + [need(os.path.join(directory, f"{macro}.lib")) for macro in MACROS]


def kit_lefs(platform):
    directory = os.path.join(platform, "lef")
    lefs = [os.path.join(directory, "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(directory, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in FLAVOURS]
    lefs += [os.path.join(directory, f"{macro}.lef") for macro in MACROS]
    return [need(lef) for lef in lefs]


def run(command, log_path, script=None):
    if script is not None:
        with open(log_path[:-4] + ".tcl", "w") as out:
            out.write(script)
        command = command + [log_path[:-4] + ".tcl"]
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=TIMEOUT).returncode
    except subprocess.TimeoutExpired:
        raise HandoffError(f"{' '.join(command[:2])} timed out, see {log_path}")
    with open(log_path) as log:
        lines = log.read().splitlines()
    if status != 0:
        raise HandoffError(f"{' '.join(command[:2])} exited with {status}, see {log_path}")
    return lines


def result(lines, key, log_path):
    found = [line.split(None, 1)[1] for line in lines if line.startswith(f"{key} ")]
    if len(found) != 1:
        raise HandoffError(f"{len(found)} '{key}' lines in {log_path}")
    return found[0]


def tcl_list(paths):
    return " ".join("{" + path + "}" for path in paths)


# readback in KLayout
def read_gds(path, die):
    try:
        import klayout
        import klayout.db as kdb
    except ImportError:
        raise HandoffError("the klayout module is missing: run under $PYTHON_EXE")
    layout = kdb.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [DESIGN]:
        raise HandoffError(f"GDS top cells {tops}, expected {DESIGN}")
    box = layout.top_cell().dbbox()
    size = (round(box.width(), 3), round(box.height(), 3))
    if (box.left, box.bottom) != (0, 0) or size != die:
        raise HandoffError(f"GDS extent {box}, expected the die of 0,0 to {die[0]},{die[1]}")
    names = {layout.cell(index).name for index in range(layout.cells())}
    missing = [macro for macro in MACROS if macro not in names]
    if missing:
        raise HandoffError(f"GDS has no cell {', '.join(missing)}")
    return (f"KLayout {klayout.__version__}: one top cell {DESIGN}, {size[0]:.3f} x {size[1]:.3f} um at the origin, "
            f"{layout.cells()} cells, {layout.layers()} layers, the four macro cells present")


# readback in OpenROAD's LEF reader, against the final database's pins
def read_lef(lef, tech_lef, odb_path, pins_path):
    import odb

    def pin_shapes(boxes, units):
        return sorted((box.getTechLayer().getName(), round(box.xMin() / units, 3), round(box.yMin() / units, 3),
                       round(box.xMax() / units, 3), round(box.yMax() / units, 3)) for box in boxes)

    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    block = database.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width, height = die.dx() / units, die.dy() / units
    ports = {}
    for bterm in block.getBTerms():
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        ports[bterm.getName()] = (bterm.getIoType(), bterm.getSigType(), pin_shapes(boxes, units))

    abstract = odb.dbDatabase.create()
    odb.read_lef(abstract, tech_lef)
    if odb.read_lef(abstract, lef) is None:
        print(f"problem {lef} was not read")
        return
    master = abstract.findMaster(DESIGN)
    if master is None:
        print(f"problem no macro {DESIGN} in {lef}")
        return
    lef_units = abstract.getTech().getDbUnitsPerMicron()
    problems = []
    if (master.getWidth() / lef_units, master.getHeight() / lef_units) != (width, height):
        problems.append(f"size {master.getWidth() / lef_units} x {master.getHeight() / lef_units}")
    pins = {}
    for mterm in master.getMTerms():
        boxes = [box for mpin in mterm.getMPins() for box in mpin.getGeometry()]
        pins[mterm.getName()] = (mterm.getIoType(), mterm.getSigType(), pin_shapes(boxes, lef_units))
    signal_ports = {name for name, (_, kind, _) in ports.items() if kind not in ("POWER", "GROUND")}
    for name in sorted(signal_ports ^ set(name for name, (_, kind, _) in pins.items()
                                          if kind not in ("POWER", "GROUND"))):
        problems.append(f"pin {name} in only one of database and LEF")
    for name in sorted(signal_ports & set(pins)):
        if ports[name][0] != pins[name][0]:
            problems.append(f"pin {name} is {ports[name][0]} in the database, {pins[name][0]} in the LEF")
        elif ports[name][2] != pins[name][2]:
            problems.append(f"pin {name} has other shapes in the LEF")

    edges = {}
    with open(pins_path, "w") as out:
        out.write("# generated by scripts/handoff.py from the final database: pin, direction, edge, layer, "
                  "centre x and y in um\n")
        for name in sorted(signal_ports):
            direction, _, shapes = ports[name]
            if not shapes:
                problems.append(f"pin {name} has no shape")
                continue
            layer, x0, y0, x1, y1 = shapes[0]
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            distance = {"west": x, "east": width - x, "south": y, "north": height - y}
            edge = min(distance, key=distance.get)
            edges[(edge, layer)] = edges.get((edge, layer), 0) + 1
            out.write(f"{name}\t{direction.lower()}\t{edge}\t{layer}\t{x:.3f}\t{y:.3f}\n")
    for problem in problems[:20]:
        print(f"problem {problem}")
    print(f"die {width:.3f} {height:.3f}")
    placed = ", ".join(f"{count} {edge} on {layer}" for (edge, layer), count in sorted(edges.items()))
    print(f"lef OpenROAD's LEF reader: macro {DESIGN} of {width:.3f} x {height:.3f} um, "
          f"{len(signal_ports & set(pins))} signal pins, each with the direction and shapes of the final database's "
          f"pin; {placed}")


def lef_readback(options, out_dir, log_dir):
    log = os.path.join(log_dir, "lef.log")
    lines = run(["openroad", "-python", "-no_init", "-no_splash", os.path.abspath(__file__), "read-lef",
                 "--lef", os.path.join(out_dir, f"{DESIGN}.lef"), "--tech-lef", kit_lefs(options.platform)[0],
                 "--odb", os.path.join(options.final, f"{DESIGN}.odb"),
                 "--pins", os.path.join(out_dir, f"{DESIGN}_pins.tsv")], log)
    problems = [line[8:] for line in lines if line.startswith("problem ")]
    if problems:
        raise HandoffError(f"LEF readback: {'; '.join(problems)}")
    die = tuple(float(value) for value in result(lines, "die", log).split())
    return result(lines, "lef", log), die


# readback in OpenROAD: the netlist linked against the kit's LEFs
def netlist_readback(options, out_dir, log_dir):
    log = os.path.join(log_dir, "netlist.log")
    script = f"""foreach lef [list {tcl_list(kit_lefs(options.platform))}] {{ read_lef $lef }}
read_verilog {{{os.path.join(out_dir, DESIGN + '.v')}}}
link_design {DESIGN}
set block [ord::get_db_block]
set ports [open {{{os.path.join(log_dir, 'netlist_ports.txt')}}} w]
foreach bterm [$block getBTerms] {{ puts $ports [$bterm getName] }}
close $ports
set instances [llength [$block getInsts]]
set port_count [llength [$block getBTerms]]
puts "netlist OpenROAD: read_verilog and link_design against the kit's LEFs, $instances instances, $port_count ports"
"""
    lines = run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit"], log, script)
    return result(lines, "netlist", log)


# readback in OpenSTA: one Liberty view alone
def liberty_readback(options, out_dir, log_dir, mode, corner):
    name = f"{DESIGN}_{mode}_{corner}"
    path = os.path.join(out_dir, f"{name}.lib")
    log = os.path.join(log_dir, f"{name}_lib.log")
    pin_list = os.path.join(log_dir, f"{name}_pins.txt")
    script = f"""read_liberty {{{path}}}
set cell [get_lib_cells {name}/{DESIGN}]
set roles {{}}
foreach arcs [$cell timing_arc_sets] {{ dict incr roles [$arcs role] }}
dict for {{role count}} $roles {{ puts "role $count $role" }}
set pins [open {{{pin_list}}} w]
foreach port [get_lib_pins {name}/{DESIGN}/*] {{
  if {{!([$port is_bus] || [$port is_bundle])}} {{ puts $pins [get_name $port] }}
}}
close $pins
puts "read"
"""
    lines = run(["sta", "-no_init", "-no_splash", "-exit"], log, script)
    if "read" not in lines:
        raise HandoffError(f"OpenSTA did not read {path}, see {log}")
    with open(pin_list) as handle:
        pins = {line.strip() for line in handle if line.strip()}
    roles = {}
    for line in lines:
        match = re.fullmatch(r"role (\d+) (.+)", line)
        if match:
            roles[match.group(2)] = int(match.group(1))
    insertion = clock_insertion(path)
    if not insertion:
        raise HandoffError(f"{path} has no clock tree path on any clock pin")
    return (f"OpenSTA: library {name}, cell {DESIGN} with {len(pins)} pins, {roles.get('setup', 0)} setup, "
            f"{roles.get('hold', 0)} hold and {roles.get('Reg Clk to Q', 0)} clock-to-output arcs; "
            "insertion min/max, rise: " + ", ".join(f"{clock} {low:.1f}/{high:.1f} ps"
                                                    for clock, (low, high) in insertion.items())), pins


def clock_insertion(path):
    """Rise values of the clock tree path arcs, by clock pin."""
    with open(path) as handle:
        text = handle.read()
    found = {}
    for clock in CLOCKS:
        match = re.search(rf'pin\("{clock}"\) \{{(.*?)\n    \}}', text, re.S)
        if not match:
            raise HandoffError(f"{path} has no pin {clock}")
        arcs = re.findall(r"timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(\"([-\d.]+)\"",
                          match.group(1))
        values = {kind: float(value) for kind, value in arcs}
        if values:
            found[clock] = (values.get("min", float("nan")), values.get("max", float("nan")))
    return found


# readback in OpenSTA: netlist, SPEF and, where given, the SDC of a mode
def timing_readback(options, out_dir, log_dir, corner, mode=None):
    spef = os.path.join(out_dir, f"{DESIGN}_{corner}.spef")
    tag = f"{mode}_{corner}" if mode else corner
    log = os.path.join(log_dir, f"timing_{tag}.log")
    script = f"""suppress_msg 1212
foreach lib [list {tcl_list(kit_libs(options.platform, corner))}] {{ read_liberty $lib }}
read_verilog {{{os.path.join(out_dir, DESIGN + '.v')}}}
link_design {DESIGN}
read_spef {{{spef}}}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
puts $report

# A driver whose net has no load, an unused macro output or an unread input, carries no wires.
set loaded 0
set unloaded 0
foreach name [lrange [split [string trim $report] "\n"] 1 end] {{
  set name [string trim $name]
  if {{$name eq "" || [string match Found* $name]}} continue
  set pin [get_pins -quiet $name]
  if {{$pin ne ""}} {{
    set net [get_nets -quiet -of_objects $pin]
  }} elseif {{[get_ports -quiet $name] ne ""}} {{
    set net [get_nets -quiet $name]
  }} else {{
    puts "unknown $name"
    continue
  }}
  set loads 0
  if {{$net ne ""}} {{
    set loads [expr {{[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
                      [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}}]
  }}
  if {{$loads}} {{ incr loaded; puts "loaded $name" }} else {{ incr unloaded }}
}}
puts "unannotated $loaded $unloaded"
"""
    if mode:
        script += f"""puts "sdc start"
read_sdc {{{os.path.join(out_dir, f'{DESIGN}_{tag}.sdc')}}}
puts "sdc end"
puts "setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts "hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
"""
    lines = run(["sta", "-no_init", "-no_splash", "-exit"], log, script)
    unknown = [line[8:] for line in lines if line.startswith("unknown ")]
    if unknown:
        raise HandoffError(f"SPEF {spef}: unannotated driver {unknown[0]} not found in the netlist, see {log}")
    loaded, unloaded = (int(value) for value in result(lines, "unannotated", log).split())
    if loaded:
        raise HandoffError(f"SPEF {spef}: {loaded} drivers with loads have no parasitics, see {log}")
    text = (f"OpenSTA: read_spef on the netlist at {corner}, every driver with a load annotated "
            f"({unloaded} without a load, unused macro outputs and unread inputs, have none)")
    if mode:
        start, end = lines.index("sdc start"), lines.index("sdc end")
        warnings = [line for line in lines[start:end] if "Warning" in line or "Error" in line]
        if warnings:
            raise HandoffError(f"SDC of {tag}: {warnings[0]}, see {log}")
        text += (f"; read_sdc without warning, worst setup slack {result(lines, 'setup', log)} ps, "
                 f"hold {result(lines, 'hold', log)} ps")
    return text


def same_but_date(ours, theirs):
    """Equal files apart from the *DATE line of the header."""
    with open(ours, "rb") as first, open(theirs, "rb") as second:
        for number, (left, right) in enumerate(zip(first, second), 1):
            if left != right and not (left.startswith(b"*DATE") and right.startswith(b"*DATE")):
                return number
        if first.read(1) or second.read(1):
            return -1
    return 0


def sdc_statements(path):
    """Each command of a written SDC, by its text without numbers, with its numbers."""
    with open(path) as handle:
        text = re.sub(r"\\\n\s*", " ", handle.read())
    found = {}
    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        numbers = tuple(float(value) for value in re.findall(r"(?<![\w\[.])-?\d+\.?\d*(?![\w\]])", line))
        key = re.sub(r"(?<![\w\[.])-?\d+\.?\d*(?![\w\]])", "#", line)
        found.setdefault(key, []).append(numbers)
    return {key: sorted(values) for key, values in found.items()}


def compare_sdc(ours, theirs):
    """None if both hold the same commands on the same objects, with times in ps against ns."""
    mine = sdc_statements(ours)
    other = sdc_statements(theirs)
    for key in sorted(set(mine) | set(other)):
        if len(mine.get(key, [])) != len(other.get(key, [])):
            return f"{len(mine.get(key, []))} against {len(other.get(key, []))} of: {key[:120]}"
        for left, right in zip(mine[key], other[key]):
            for a, b in zip(left, right):
                if abs(a - b) > 1e-3 and abs(a - 1000 * b) > 1e-2:
                    return f"{a} against {b} in: {key[:120]}"
    return None


def git_commit(paths):
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                              check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--"] + paths, capture_output=True, text=True,
                                 check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        raise HandoffError("git cannot name the commit of the views")
    return head + (" with local changes" if changed else "")


def main():
    parser = argparse.ArgumentParser(description="collect and read back the hand-off views")
    parser.add_argument("--final", required=True, help="the final stage's folder")
    parser.add_argument("--views", required=True, help="the folder of the Liberty and SDC views")
    parser.add_argument("--out", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--signoff", help="sign-off's folder of this design, to compare SPEF and SDC with")
    parser.add_argument("--run", default="", help="number of the run that made the layout")
    parser.add_argument("--commit", required=True, help="commit that the layout was made from")
    parser.add_argument("--jobs", type=int, default=2)
    options = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    os.chdir(root)
    for tool in ("openroad", "sta"):
        if shutil.which(tool) is None:
            raise HandoffError(f"{tool} not found")
    if not options.commit:
        raise HandoffError("no commit given for the layout")
    run_name = f"run {options.run}" if options.run else "unnumbered run"
    views_commit = git_commit(["flow/views.tcl", "constraints", "scripts/handoff.py"])

    # files and where they come from
    final_spef = need(os.path.join(options.final, f"{DESIGN}.spef"))
    files = {
        f"{DESIGN}.gds": need(os.path.join(options.final, f"{DESIGN}.gds")),
        f"{DESIGN}.lef": need(os.path.join(options.final, f"{DESIGN}.lef")),
        f"{DESIGN}.v": need(os.path.join(options.final, f"{DESIGN}.v")),
    }
    for corner in SPEF_CORNERS:
        files[f"{DESIGN}_{corner}.spef"] = final_spef
    for mode in MODES:
        for corner in CORNERS:
            for kind in ("lib", "sdc"):
                name = f"{DESIGN}_{mode}_{corner}.{kind}"
                files[name] = need(os.path.join(options.views, name))

    out_dir = options.out
    log_dir = os.path.join(out_dir, "readback")
    if os.path.isdir(out_dir):
        shutil.rmtree(out_dir)
    os.makedirs(log_dir)
    for name, source in files.items():
        print(f"handoff: {name} from {source}")
        shutil.copyfile(source, os.path.join(out_dir, name))

    # the SPEF against sign-off's extraction of the same layout
    compared = {}
    for corner in SPEF_CORNERS:
        theirs = os.path.join(options.signoff or "", "parasitics", f"{corner}.spef")
        if not options.signoff or not os.path.isfile(theirs):
            compared[corner] = "sign-off's parasitics not found, not compared"
            continue
        line = same_but_date(final_spef, theirs)
        if line:
            raise HandoffError(f"{final_spef} differs from {theirs} at line {line}" if line > 0 else
                               f"{final_spef} and {theirs} differ in length")
        compared[corner] = f"equal to sign-off's {theirs} but for its *DATE line"

    # the SDC against the one that sign-off read in the same session
    for mode in MODES:
        for corner in CORNERS:
            theirs = os.path.join(options.signoff or "", "timing", mode, corner, "effective.sdc")
            if not options.signoff or not os.path.isfile(theirs):
                compared[f"{mode} {corner}"] = "sign-off's effective SDC not found, not compared"
                continue
            difference = compare_sdc(os.path.join(out_dir, f"{DESIGN}_{mode}_{corner}.sdc"), theirs)
            if difference:
                raise HandoffError(f"SDC of {mode} at {corner} differs from {theirs}: {difference}")
            compared[f"{mode} {corner}"] = "SDC equal to sign-off's effective.sdc, times in ps against its ns"

    # readbacks, each view once by the tool that consumes it
    readback = {}
    readback[f"{DESIGN}.lef"], die = lef_readback(options, out_dir, log_dir)
    readback[f"{DESIGN}.gds"] = read_gds(os.path.join(out_dir, f"{DESIGN}.gds"), die)
    with ThreadPoolExecutor(max_workers=max(1, options.jobs)) as pool:
        jobs = {f"{DESIGN}.v": pool.submit(netlist_readback, options, out_dir, log_dir)}
        for mode in MODES:
            for corner in CORNERS:
                jobs[f"{DESIGN}_{mode}_{corner}.lib"] = pool.submit(liberty_readback, options, out_dir, log_dir, mode,
                                                                    corner)
                jobs[f"{DESIGN}_{mode}_{corner}.sdc"] = pool.submit(timing_readback, options, out_dir, log_dir,
                                                                    corner, mode)
        jobs[f"{DESIGN}_TT.spef"] = pool.submit(timing_readback, options, out_dir, log_dir, "TT")
        for name, job in jobs.items():
            readback[name] = job.result()

    with open(os.path.join(log_dir, "netlist_ports.txt")) as handle:
        netlist_ports = {line.strip() for line in handle if line.strip()}
    with open(os.path.join(out_dir, f"{DESIGN}_pins.tsv")) as handle:
        pins = {line.split("\t")[0] for line in handle if not line.startswith("#")}
    if netlist_ports != pins:
        raise HandoffError(f"netlist ports and LEF pins differ: {sorted(netlist_ports ^ pins)[:10]}")
    for mode in MODES:
        for corner in CORNERS:
            name = f"{DESIGN}_{mode}_{corner}.lib"
            readback[name], lib_pins = readback[name]
            if lib_pins - {"VDD", "VSS"} != pins:
                raise HandoffError(f"{name}: pins and the netlist's ports differ: {sorted(lib_pins ^ pins)[:10]}")
    # The SS and FF SPEF are read with the SDC of each mode, so their own line names the first of those.
    for corner in CORNERS:
        readback[f"{DESIGN}_{corner}.spef"] = f"read with each mode's SDC at {corner}, see those rows"
    readback[f"{DESIGN}_pins.tsv"] = ("written from the final database and compared with the LEF's pins and the "
                                      "netlist's ports")

    # manifest
    manifest = os.path.join(out_dir, "manifest.tsv")
    with open(manifest, "w") as out:
        out.write(f"# {DESIGN} hand-off, generated by scripts/handoff.py\n")
        out.write(f"# layout: {run_name}, commit {options.commit}, final database {options.final}\n")
        out.write(f"# views: flow/views.tcl at commit {views_commit}, one corner a session, with the kit's sequential "
                  "libraries read as sign-off reads them (clock gates without their when condition); Liberty from "
                  "the SDC as closed without set_driving_cell\n")
        out.write("# parasitics: the final stage's extraction (flow/final.tcl, the kit's rcx_patterns.rules, one "
                  "process corner), copied for each of sign-off's extraction corners\n")
        for what, text in compared.items():
            out.write(f"# {what}: {text}\n")
        out.write("file\tbytes\tsha256\trun\tcommit\tread back\n")
        for name in list(files) + [f"{DESIGN}_pins.tsv"]:
            path = os.path.join(out_dir, name)
            commit = options.commit if name.endswith((".gds", ".lef", ".v", ".spef", ".tsv")) else \
                f"{options.commit} (layout), {views_commit} (views)"
            out.write(f"{name}\t{os.path.getsize(path)}\t{sha256(path)}\t{run_name}\t{commit}\t{readback[name]}\n")
    print(f"handoff: {len(files) + 1} files in {out_dir}, listed in {manifest}")
    return 0


# Under openroad -python, read-lef runs the LEF readback; sys.exit there ends with a traceback.
if __name__ == "__main__" and sys.argv[1:2] == ["read-lef"]:
    arguments = argparse.ArgumentParser()
    for flag in ("--lef", "--tech-lef", "--odb", "--pins"):
        arguments.add_argument(flag, required=True)
    given = arguments.parse_args(sys.argv[2:])
    read_lef(given.lef, given.tech_lef, given.odb, given.pins)
elif __name__ == "__main__":
    try:
        sys.exit(main())
    except (HandoffError, OSError) as error:
        print(f"handoff: FAIL {error}")
        sys.exit(1)
