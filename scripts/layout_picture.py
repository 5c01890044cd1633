"""Draw a placed or routed database as a small PNG: macros, and cells coloured by unit.

Run with openroad -python: scripts/layout_picture.py DATABASE PNG
"""

import struct
import sys
import zlib

import odb

WIDTH = 800

# colour by the unit in a flop's name; unnamed logic is grey
UNITS = [
    ("u_arrival.", (70, 110, 220)),
    ("u_store.", (60, 170, 90)),
    ("u_write_fifo.", (230, 140, 40)),
    ("u_axi_writer.", (230, 140, 40)),
    ("u_registers.", (160, 80, 190)),
    ("u_apb_bridge.", (160, 80, 190)),
    ("u_clock_mux.", (220, 40, 40)),
]
LOGIC = (190, 190, 190)
MACRO = (60, 60, 60)
BACKGROUND = (250, 250, 250)


def colour_of(name):
    for prefix, colour in UNITS:
        if name.startswith(prefix):
            return colour
    return LOGIC


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(value for pixel in pixels[row * width:(row + 1) * width] for value in pixel)
                    for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    database_path, image_path = sys.argv[1:3]
    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    block = database.getChip().getBlock()
    die = block.getDieArea()
    scale = WIDTH / die.dx()
    height = int(die.dy() * scale) + 1
    pixels = [BACKGROUND] * (WIDTH * height)

    def fill(box, colour):
        left = int((box.xMin() - die.xMin()) * scale)
        right = max(left + 1, int((box.xMax() - die.xMin()) * scale))
        top = int((die.yMax() - box.yMax()) * scale)
        bottom = max(top + 1, int((die.yMax() - box.yMin()) * scale))
        for row in range(max(top, 0), min(bottom, height)):
            pixels[row * WIDTH + max(left, 0):row * WIDTH + min(right, WIDTH)] = [colour] * (min(right, WIDTH) - max(left, 0))

    placed = 0
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.isBlock():
            fill(instance.getBBox(), MACRO)
            continue
        if str(master.getType()) in ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL"):
            continue
        placed += 1
        fill(instance.getBBox(), colour_of(instance.getName()))

    if placed == 0:
        sys.exit(f"no placed cells in {database_path}")
    write_png(image_path, WIDTH, height, pixels)


main()
