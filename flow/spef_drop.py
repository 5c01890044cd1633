"""Copy a SPEF without the nets named in one or more lists (one name a line).

The ECO's later modes read the parasitics of the routed database, less the
nets that an earlier mode changed and left without wires, so that those nets
keep their placement estimates.
"""
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: spef_drop.py IN.spef OUT.spef [NETS.txt ...]")
    source, target, lists = sys.argv[1], sys.argv[2], sys.argv[3:]
    dropped_names = set()
    for path in lists:
        with open(path) as handle:
            dropped_names.update(plain(line.strip()) for line in handle if line.strip())

    name_map = {}
    in_map = False
    nets = 0
    dropped = 0
    skipping = False
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            if skipping:
                if line.startswith("*END"):
                    skipping = False
                continue
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line[:2].startswith("*") and line[1:2].isdigit():
                index, name = line.split(None, 1)
                name_map[index] = plain(name.strip())
            elif in_map and line.strip():
                in_map = False
            if line.startswith("*D_NET"):
                in_map = False
                nets += 1
                key = line.split()[1]
                if name_map.get(key, plain(key)) in dropped_names:
                    dropped += 1
                    skipping = True
                    continue
            out.write(line)
    if skipping:
        sys.exit(f"spef_drop: {source} ends inside a net")
    if nets == 0:
        sys.exit(f"spef_drop: no nets in {source}")
    print(f"spef_drop: {dropped} of {nets} nets left out, {len(dropped_names)} names listed")


if __name__ == "__main__":
    main()
