"""Hold the placed design to the flow's floorplan and scan settings."""

import argparse
import fnmatch
import os
import re
import sys

try:
    import odb
except ImportError:
    print("FAIL cannot import odb: run under openroad -python")
    sys.exit(1)


ASPECT_TOLERANCE = 0.01
OUTLINE_TOLERANCE = 0.005

failures = []


def fail(item, message):
    failures.append(item)
    print(f"FAIL {message} [{item}]")


def read_settings(path):
    """Read the flow's settings.tcl: only comments and `set name value` lines."""
    settings = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            match = re.fullmatch(r"set\s+(\w+)\s+(\{[^{}]*\}|\S+)", text)
            if not match:
                raise ValueError(f"{path}:{number}: cannot read '{text}'")
            name, value = match.groups()
            if value.startswith("{"):
                settings[name] = value[1:-1].split()
            else:
                settings[name] = value
    return settings


def read_pairs(path):
    """Lines of `name value`, as the floorplan stage writes size.txt."""
    values = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            parts = line.split()
            if len(parts) != 2:
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
            values[parts[0]] = float(parts[1])
    return values


def read_off_chain(path):
    names = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            parts = line.split()
            if len(parts) != 2:
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
            names[parts[0]] = parts[1]
    return names


def load_block(args, settings):
    path = args.odb or args.def_file
    if not os.path.isfile(path):
        raise ValueError(f"no file {path}")
    db = odb.dbDatabase.create()
    if args.odb:
        odb.read_db(db, args.odb)
    else:
        lef_dir = f"{args.platform}/lef"
        lefs = [f"{lef_dir}/asap7_tech_1x_201209.lef"]
        for vt in [settings["primary_vt"], *settings["extra_vt"]]:
            lefs.append(f"{lef_dir}/asap7sc7p5t_28_{vt}_1x_220121a.lef")
        for master in ("fakeram_256x128", "fakeregfile_64x64", "fakeram7_256x32", "fakeram7_128x64"):
            lefs.append(f"{lef_dir}/{master}.lef")
        for lef in lefs:
            odb.read_lef(db, lef)
        if db.getTech() is None or db.findMaster("fakeram_256x128") is None:
            raise ValueError(f"cannot read the LEFs in {lef_dir}")
        odb.read_def(db.getTech(), args.def_file)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise ValueError("the database holds no block")
    return db, chip.getBlock()


def read_outline(path):
    """The die and core rows of the specification's outline table, in um."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    start = next((number for number, line in enumerate(lines) if line.startswith(".. list-table:: Outline")), None)
    if start is None:
        raise ValueError(f"{path}: no outline table")
    outline = {}
    for number in range(start, len(lines) - 2):
        match = re.fullmatch(r"\s*\* - (die|core)", lines[number])
        if match:
            cells = [re.fullmatch(r"\s*- ([0-9.]+)", lines[number + offset]) for offset in (1, 2)]
            if None in cells:
                raise ValueError(f"{path}:{number + 1}: cannot read the {match.group(1)} row")
            outline[match.group(1)] = tuple(float(cell.group(1)) for cell in cells)
        elif lines[number] and not lines[number].startswith(" ") and number > start:
            break
    for name in ("die", "core"):
        if name not in outline:
            raise ValueError(f"{path}: the outline table has no {name} row")
    return outline


def check_outline(block, settings, size, outline):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    die_width = die.dx() / dbu
    die_height = die.dy() / dbu
    if die_width <= die_height:
        fail("outline", f"die {die_width:.3f} x {die_height:.3f} um: the long side must run west to east")
    aspect = float(settings["aspect_width"]) / float(settings["aspect_height"])
    if abs(die_width / die_height / aspect - 1.0) > ASPECT_TOLERANCE:
        fail("outline", f"die aspect {die_width / die_height:.4f}, not {aspect:.4f} within 1%")
    for name, box in (("die", die), ("core", core)):
        width, height = outline[name]
        if abs(box.dx() / dbu - width) > OUTLINE_TOLERANCE or abs(box.dy() / dbu - height) > OUTLINE_TOLERANCE:
            fail("outline", f"{name} {box.dx() / dbu:.3f} x {box.dy() / dbu:.3f} um is not the specification's "
                 f"{width:.2f} x {height:.2f} um")

    core_area = core.dx() * core.dy()
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER",) or master.getName().startswith(("FILLER", "DECAP")):
            continue
        used += master.getWidth() * master.getHeight()
    utilization = 100.0 * used / core_area
    low, high = (float(value) for value in settings["utilization_band"])
    if not low <= utilization <= high:
        fail("utilization", f"placed utilization {utilization:.1f}% is outside {low:g} to {high:g}%")
    print(f"die {die_width:.3f} x {die_height:.3f} um, core {core.dx() / dbu:.3f} x {core.dy() / dbu:.3f} um, "
          f"utilization {utilization:.1f}%, {size['utilization_pct']:.2f}% at the floorplan")
    if abs(size["core_width_um"] - core.dx() / dbu) > 0.01 or abs(size["core_height_um"] - core.dy() / dbu) > 0.01:
        fail("outline", "the core is not the size that the floorplan stage wrote")


def pin_edge(box, die):
    edges = []
    if box.xMin() <= die.xMin():
        edges.append("west")
    if box.xMax() >= die.xMax():
        edges.append("east")
    if box.yMin() <= die.yMin():
        edges.append("south")
    if box.yMax() >= die.yMax():
        edges.append("north")
    return edges


def check_pins(block, settings):
    die = block.getDieArea()
    sides = {side: settings[f"{side}_pins"] for side in ("west", "east", "south", "north")}
    if sides["north"]:
        fail("pins", f"the settings put pins on the north edge: {sides['north']}")
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        wanted = [side for side, patterns in sides.items() if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
        if len(wanted) != 1:
            fail("pins", f"pin {name} matches {len(wanted)} edges in the settings")
            continue
        pins = bterm.getBPins()
        if not pins:
            fail("pins", f"pin {name} has no shape")
            continue
        for pin in pins:
            if pin.getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "COVER"):
                fail("pins", f"pin {name} is not placed")
                continue
            for box in pin.getBoxes():
                edges = pin_edge(box, die)
                if "north" in edges:
                    fail("pins", f"pin {name} is on the north edge")
                if edges != [wanted[0]]:
                    fail("pins", f"pin {name} is on {edges or 'no edge'}, not {wanted[0]}")


def check_macros(block, settings):
    tech = block.getTech()
    grid = tech.getManufacturingGrid() if tech.hasManufacturingGrid() else 1
    dbu = block.getDbUnitsPerMicron()
    halo = round(float(settings["macro_halo"]) * dbu)
    allowed = settings["macro_orientations"]
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if not macros:
        fail("macros", "no macros in the design")
    rows = list(block.getRows())
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
    for macro in macros:
        name = macro.getName()
        if macro.getOrient() not in allowed:
            fail("macros", f"macro {name} is {macro.getOrient()}, not one of {' '.join(allowed)}")
        if macro.getPlacementStatus() not in ("FIRM", "LOCKED"):
            fail("macros", f"macro {name} is {macro.getPlacementStatus()}, not fixed")
        x, y = macro.getLocation()
        if x % grid or y % grid:
            fail("macros", f"macro {name} at ({x}, {y}) is off the manufacturing grid")
        box = macro.getBBox()
        keep = (box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)
        macro_halo = macro.getHalo()
        if macro_halo is None:
            fail("keep_out", f"macro {name} has no halo")
        elif min(macro_halo.xMin(), macro_halo.yMin(), macro_halo.xMax(), macro_halo.yMax()) < halo:
            fail("keep_out", f"macro {name} has a halo under {settings['macro_halo']} um")
        for row in rows:
            row_box = row.getBBox()
            if row_box.xMin() < keep[2] and row_box.xMax() > keep[0] and row_box.yMin() < keep[3] and row_box.yMax() > keep[1]:
                fail("keep_out", f"row {row.getName()} runs into the keep-out of {name}")
                break
        for cell in cells:
            cell_box = cell.getBBox()
            if cell_box.xMin() < keep[2] and cell_box.xMax() > keep[0] and cell_box.yMin() < keep[3] and cell_box.yMax() > keep[1]:
                fail("keep_out", f"cell {cell.getName()} is inside the keep-out of {name}")
        for other in macros:
            if other is macro or other.getName() < name:
                continue
            other_box = other.getBBox()
            if other_box.xMin() < box.xMax() and other_box.xMax() > box.xMin() and other_box.yMin() < box.yMax() and other_box.yMax() > box.yMin():
                fail("macros", f"macros {name} and {other.getName()} overlap")


def check_routing_layers(block, settings):
    tech = block.getTech()
    if (settings["min_routing_layer"], settings["max_routing_layer"]) != ("M2", "M7"):
        fail("routing_layers", f"signal layers in the settings are {settings['min_routing_layer']} to {settings['max_routing_layer']}, not M2 to M7")
    low = tech.findLayer("M2").getRoutingLevel()
    high = tech.findLayer("M7").getRoutingLevel()
    if block.getMinRoutingLayer() != low or block.getMaxRoutingLayer() != high:
        fail("routing_layers", f"signal layers in the database are levels {block.getMinRoutingLayer()} to {block.getMaxRoutingLayer()}, not M2 to M7")


def check_scan(block, settings, off_chain):
    twins = dict(zip(settings["scan_swap"][0::2], settings["scan_swap"][1::2]))
    found = {}
    scan_flops = 0
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        function = master.split("_ASAP7")[0]
        if function in twins:
            fail("scan_swap", f"flop {inst.getName()} is {master}, with no scan twin swapped in")
        elif function.startswith("SDFH"):
            scan_flops += 1
        elif re.match(r"(DFF|SDF|DHL|DLL)", function):
            found[inst.getName()] = master
    for name, master in sorted(found.items()):
        if not master.startswith("DFFASRHQN"):
            fail("scan_swap", f"flop {name} ({master}) has neither a scan twin nor an asynchronous reset")
        if name not in off_chain:
            fail("off_chain", f"flop {name} ({master}) is off the chains but not in the list")
    for name, master in sorted(off_chain.items()):
        if name not in found:
            fail("off_chain", f"listed off-chain flop {name} is not in the design")
        # the setup repairs may swap a flop's threshold voltage (_L, _R, _SL), not its function
        elif found[name].split("_ASAP7")[0] != master.split("_ASAP7")[0]:
            fail("off_chain", f"listed off-chain flop {name} is {found[name]}, not {master}")
    if scan_flops == 0:
        fail("scan_swap", "no scan flops in the design")
    print(f"{scan_flops} scan flops, {len(found)} flops off the chains")


def read_chains(path):
    """chains.txt of the stitch stage: chain, domain, scan_in, scan_out, flops."""
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            parts = line.split()
            if len(parts) != 5:
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
            chains.append((int(parts[0]), parts[1], parts[2], parts[3], int(parts[4])))
    return chains


def check_chains(block, settings, chains):
    planned = dict(zip(settings["scan_chains_per_domain"][0::2], settings["scan_chains_per_domain"][1::2]))
    counted = {}
    lengths = {}
    for chain, domain, scan_in, scan_out, flops in chains:
        counted[domain] = counted.get(domain, 0) + 1
        lengths.setdefault(domain, []).append(flops)
        for port in (scan_in, scan_out):
            if block.findBTerm(port) is None:
                fail("chain_ports", f"chain {chain} names {port}, which is not a port")
    for domain, count in planned.items():
        if counted.get(domain, 0) != int(count):
            fail("chain_count", f"{domain} has {counted.get(domain, 0)} chains, not {count}")
    for domain in counted:
        if domain not in planned:
            fail("chain_count", f"chains in {domain}, which the settings do not plan")

    # the core chains are balanced; the host and APB chains are one each
    core = lengths.get("clk_core", [])
    if core:
        spread = 100.0 * (max(core) - min(core)) / max(core)
        if spread > float(settings["scan_chain_balance"]):
            fail("chain_balance", f"clk_core chains hold {min(core)} to {max(core)} flops, {spread:.2f}% apart, "
                 f"over {settings['scan_chain_balance']}%")
        print(f"clk_core chains {min(core)} to {max(core)} flops, {spread:.2f}% apart")
    longest = max(entry[4] for entry in chains)
    shift = longest * float(settings["scan_shift_period"]) / 1000.0
    print(f"{len(chains)} chains, longest {longest} flops, {shift:.2f} us to shift at "
          f"{settings['scan_shift_period']} ns")


def check_vt_share(block, settings):
    cells = 0
    slvt = 0
    macros = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        if master.isBlock():
            macros += 1
            continue
        if not kind.startswith("CORE") or kind in ("CORE_SPACER", "CORE_WELLTAP"):
            continue
        if master.getName().startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        cells += 1
        if master.getName().endswith("_SL"):
            slvt += 1
    if cells == 0:
        fail("cells", "no standard cells in the design")
        return
    if cells + macros > int(settings["planned_cells"]):
        fail("planned_cells", f"{cells + macros} cells, over the planned {settings['planned_cells']}")
    share = 100.0 * slvt / cells
    if share > float(settings["slvt_share_max"]):
        fail("slvt_share", f"SLVT share {share:.1f}% of {cells} cells is over {settings['slvt_share_max']}%")
    print(f"{cells + macros} cells with {macros} macros, SLVT share {share:.1f}% of {cells} cells")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--size", required=True, help="size.txt of the floorplan stage")
    parser.add_argument("--off-chain", required=True, help="off_chain.txt of the scan stage")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--spec", required=True, help="the specification, for its outline table")
    parser.add_argument("--chains", help="chains.txt of the stitch stage, for a stitched layout")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        size = read_pairs(args.size)
        outline = read_outline(args.spec)
        off_chain = read_off_chain(args.off_chain)
        chains = read_chains(args.chains) if args.chains else None
        db, block = load_block(args, settings)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL cannot read the inputs: {error}")
        return 1

    try:
        check_outline(block, settings, size, outline)
        check_pins(block, settings)
        check_macros(block, settings)
        check_routing_layers(block, settings)
        check_scan(block, settings, off_chain)
        check_vt_share(block, settings)
        if chains is not None:
            check_chains(block, settings, chains)
    except (KeyError, ValueError) as error:
        print(f"check_floorplan: cannot complete the check: {error}")
        return 1

    if failures:
        print(f"check_floorplan: {len(failures)} failures")
        print(f"check_floorplan: FAIL items {' '.join(dict.fromkeys(failures))}")
        return 1
    print("check_floorplan: pass")
    return 0


# openroad -python turns every SystemExit into a traceback and status 1,
# so leave through os._exit on a failure and return normally on a pass
if __name__ == "__main__":
    if main():
        sys.stdout.flush()
        os._exit(1)
