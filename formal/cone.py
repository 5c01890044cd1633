#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import deque

# cells whose output bit i depends on bit i of these inputs and on every bit of the others
BITWISE = {
    "$and": ("A", "B"), "$or": ("A", "B"), "$xor": ("A", "B"), "$xnor": ("A", "B"), "$not": ("A",),
    "$pos": ("A",), "$mux": ("A", "B"), "$bwmux": ("A", "B", "S"), "$dff": ("D",), "$dffe": ("D",),
    "$sdff": ("D",), "$sdffe": ("D",), "$sdffce": ("D",), "$adff": ("D",), "$adffe": ("D",), "$aldff": ("D",),
    "$ff": ("D",),
}
FLOPS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$ff"}


def output_ports(cell):
    return [port for port, direction in cell["port_directions"].items() if direction == "output"]


def depends(cell, in_port, in_index):
    """Output bits (port, index) of a cell that one input bit can change."""
    kind = cell["type"]
    connections = cell["connections"]
    outputs = output_ports(cell)
    width = {port: len(connections[port]) for port in connections}
    if kind in BITWISE and in_port in BITWISE[kind]:
        port = outputs[0]
        if width[in_port] == width[port]:
            return [(port, in_index)]
    if kind == "$pmux" and in_port in ("A", "B"):
        size = width["Y"]
        return [("Y", in_index % size)]
    if kind == "$bmux" and in_port == "A":
        size = width["Y"]
        return [("Y", in_index % size)]
    if kind == "$demux" and in_port == "A":
        size = width["A"]
        return [("Y", k) for k in range(in_index, width["Y"], size)]
    return [(port, index) for port in outputs for index in range(width[port])]


def main():
    parser = argparse.ArgumentParser(description="bits that one bit of a netlist can reach, through flops too")
    parser.add_argument("netlist", help="Yosys JSON of one flat module")
    parser.add_argument("--start", required=True, help="NET[BIT], the bit that the change drives")
    parser.add_argument("--allow", action="append", default=[],
                        help="NET[FIRST:LAST] or NET[FIRST:LAST]%%PERIOD, flop or port bits that the change may reach "
                             "(NET is a regular expression; with PERIOD the bit index is taken modulo PERIOD)")
    options = parser.parse_args()

    with open(options.netlist) as handle:
        design = json.load(handle)
    modules = [module for module in design["modules"].values() if not module.get("attributes", {}).get("blackbox")]
    if len(modules) != 1:
        print(f"cone: FAIL expected one module, found {len(modules)}")
        return 1
    module = modules[0]

    match = re.fullmatch(r"(.+)\[(\d+)\]", options.start)
    if not match or match.group(1) not in module["netnames"]:
        print(f"cone: FAIL no net {options.start}")
        return 1
    start = module["netnames"][match.group(1)]["bits"][int(match.group(2))]

    readers = {}
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) != "input":
                continue
            for index, bit in enumerate(bits):
                if isinstance(bit, int):
                    readers.setdefault(bit, []).append((name, port, index))

    reached = {start}
    flop_bits = set()
    queue = deque([start])
    while queue:
        bit = queue.popleft()
        for name, port, index in readers.get(bit, []):
            cell = module["cells"][name]
            for out_port, out_index in depends(cell, port, index):
                out_bit = cell["connections"][out_port][out_index]
                if not isinstance(out_bit, int):
                    continue
                if cell["type"] in FLOPS:
                    flop_bits.add(out_bit)
                if out_bit not in reached:
                    reached.add(out_bit)
                    queue.append(out_bit)

    # name every reached flop output and port bit
    names = {}
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            if bit in flop_bits or (name in module["ports"] and bit in reached):
                names.setdefault(bit, []).append((name, index))
    allowed = []
    for text in options.allow:
        match = re.fullmatch(r"(.+)\[(\d+):(\d+)\](?:%(\d+))?", text)
        if not match:
            print(f"cone: FAIL cannot read --allow {text}")
            return 1
        period = int(match.group(4)) if match.group(4) else None
        allowed.append((re.compile(match.group(1)), int(match.group(2)), int(match.group(3)), period))

    def permitted(name, index):
        return any(pattern.fullmatch(name) and first <= (index % period if period else index) <= last
                   for pattern, first, last, period in allowed)

    outside = []
    port_bits = {bit for name, net in module["netnames"].items() if name in module["ports"]
                 for bit in net["bits"] if bit in reached}
    for bit, bit_names in sorted(names.items()):
        kind = "flop" if bit in flop_bits else "port"
        if not any(permitted(name, index) for name, index in bit_names):
            outside.append((kind, bit_names[0]))
    for kind, (name, index) in outside:
        print(f"cone: FAIL {options.start} reaches {kind} bit {name}[{index}]")
    if outside:
        print(f"cone: FAIL {len(outside)} bits outside the allowed ranges")
        return 1
    if not flop_bits:
        print(f"cone: FAIL {options.start} reaches no flop, so the start bit is wrong")
        return 1
    print(f"cone: PASS {options.start} reaches {len(flop_bits)} flop bits and {len(port_bits)} port bits, "
          f"all in the allowed ranges")
    return 0


if __name__ == "__main__":
    sys.exit(main())
