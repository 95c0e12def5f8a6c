#!/usr/bin/env python3
"""Picture of a level's spare groups: macros grey, logic cells blue, groups red, their reach outlined, spare
clock gates orange."""

import argparse
import re
import struct
import sys
import zlib

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from spare_reach import NOT_LOGIC, SPARE, read_components, read_sizes  # noqa: E402
from spare_use import GATE_CELL  # noqa: E402

WHITE = (255, 255, 255)
GREY = (190, 190, 190)
BLUE = (120, 160, 220)
RED = (210, 30, 30)
DARK = (120, 20, 20)
ORANGE = (240, 150, 30)


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    chunks = [(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)), (b"IDAT", zlib.compress(raw, 9)),
              (b"IEND", b"")]
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        for kind, data in chunks:
            png.write(struct.pack(">I", len(data)) + kind + data)
            png.write(struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True, nargs="+", help="the standard cells' LEF, then the macros'")
    parser.add_argument("--reach", type=float, required=True, help="um")
    parser.add_argument("--scale", type=float, required=True, help="um per pixel")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = read_sizes(args.lef[0])
    macros = {}
    for lef in args.lef[1:]:
        macros.update(read_sizes(lef))
    with open(args.def_path) as handle:
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", handle.read())
    units = 1000.0
    die_width = int(die.group(3)) / units
    die_height = int(die.group(4)) / units
    width = int(die_width / args.scale) + 1
    height = int(die_height / args.scale) + 1
    pixels = bytearray(WHITE * (width * height))

    def paint(x0, y0, x1, y1, colour):
        for row in range(max(0, int(y0 / args.scale)), min(height, int(y1 / args.scale) + 1)):
            top = height - 1 - row
            for column in range(max(0, int(x0 / args.scale)), min(width, int(x1 / args.scale) + 1)):
                pixels[(top * width + column) * 3:(top * width + column) * 3 + 3] = bytes(colour)

    groups = {}
    gates = []
    components, used, _ = read_components(args.def_path)
    for name, master, x, y, orient in components:
        if master in macros:
            w, h = macros[master]
            if orient in ("E", "W", "FE", "FW"):
                w, h = h, w
            paint(x, y, x + w, y + h, GREY)
        elif master in cells and not master.startswith(NOT_LOGIC):
            spare = SPARE.match(name.replace("\\", ""))
            w, h = cells[master]
            if GATE_CELL.fullmatch(name.replace("\\", "")) and name.replace("\\", "") not in used:
                gates.append((x, y, x + w, y + h))
            elif spare:
                box = groups.setdefault(int(spare.group(1)), [x, y, x + w, y + h])
                box[:] = [min(box[0], x), min(box[1], y), max(box[2], x + w), max(box[3], y + h)]
            else:
                paint(x, y, x + w, y + h, BLUE)

    # Each group's reach: the points at the reach, Manhattan, from its outline
    for x0, y0, x1, y1 in groups.values():
        steps = int(4 * args.reach / args.scale) + 1
        for step in range(steps):
            offset = args.reach * step / steps
            for sx, sy in ((1, 1), (1, -1), (-1, 1), (-1, -1)):
                px = (x1 if sx > 0 else x0) + sx * offset
                py = (y1 if sy > 0 else y0) + sy * (args.reach - offset)
                paint(px, py, px, py, DARK)
    for x0, y0, x1, y1 in groups.values():
        margin = 2 * args.scale
        paint(x0 - margin, y0 - margin, x1 + margin, y1 + margin, RED)
    for x0, y0, x1, y1 in gates:
        margin = 2 * args.scale
        paint(x0 - margin, y0 - margin, x1 + margin, y1 + margin, ORANGE)
    write_png(args.out, width, height, pixels)
    print(f"{args.out}: {len(groups)} groups, {len(gates) // 3} spare clock gates, {width} x {height} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
