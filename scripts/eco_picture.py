#!/usr/bin/env python3
"""Picture of a metal-only change: the changed nets' wiring by layer and the spare cells that it uses."""
import argparse
import re
import struct
import zlib

COLORS = {"Metal1": (0, 160, 0), "Metal2": (200, 0, 0), "Metal3": (0, 80, 220),
          "Metal4": (170, 170, 170), "Metal5": (120, 120, 120)}
CELL = (240, 170, 0)
OTHER = (90, 90, 90)


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)
    chunk = lambda kind, data: (struct.pack(">I", len(data)) + kind + data
                                + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--wiring", required=True, help="the route's wiring of the changed nets")
    parser.add_argument("--def", dest="def_file", required=True, help="the final DEF, for the cells' places")
    parser.add_argument("--changes", required=True)
    parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--width", type=int, default=1400)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    x0, y0, x1, y1 = [value * 1000 for value in args.window]
    scale = args.width / (x1 - x0)
    width, height = args.width, int((y1 - y0) * scale) + 1
    pixels = [bytearray(b"\xff" * width * 3) for _ in range(height)]

    def dot(x, y, color, size=1):
        column, row = int((x - x0) * scale), int((y1 - y) * scale)
        for dy in range(-size + 1, size):
            for dx in range(-size + 1, size):
                if 0 <= column + dx < width and 0 <= row + dy < height:
                    pixels[row + dy][3 * (column + dx):3 * (column + dx) + 3] = bytes(color)

    def line(a, b, color, size=1):
        steps = max(1, int(max(abs(b[0] - a[0]), abs(b[1] - a[1])) * scale))
        for step in range(steps + 1):
            dot(a[0] + (b[0] - a[0]) * step / steps, a[1] + (b[1] - a[1]) * step / steps, color, size)

    # Cells that the change uses or rewires, as outlines of 3 um
    used = set()
    for row in open(args.changes):
        fields = row.rstrip("\n").split("\t")
        for pin in (fields[2] + "," + fields[3]).split(","):
            if "/" in pin:
                used.add(pin.rsplit("/", 1)[0].replace("\\", ""))
    places = {}
    pattern = re.compile(r"^\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
    with open(args.def_file) as text:
        for row in text:
            if row.startswith("END COMPONENTS"):
                break
            match = pattern.match(row)
            if match and match.group(1).replace("\\", "") in used:
                places[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    for name, (x, y) in places.items():
        color = CELL if name.startswith("spare_") else OTHER
        corners = [(x, y), (x + 3000, y), (x + 3000, y + 3000), (x, y + 3000), (x, y)]
        for a, b in zip(corners, corners[1:]):
            line(a, b, color, 2)

    # Wiring, lower layers last so that they stay visible
    paths = []
    for row in open(args.wiring):
        net, layer, steps = row.rstrip("\n").split("\t")
        points = [(int(x), int(y)) for x, y in re.findall(r"\{P (-?\d+) (-?\d+)\}", steps)]
        paths.append((layer, points))
    for layer in ["Metal5", "Metal4", "Metal3", "Metal2", "Metal1"]:
        for kind, points in paths:
            if kind == layer:
                for a, b in zip(points, points[1:]):
                    line(a, b, COLORS.get(layer, OTHER), 1 if layer in ("Metal4", "Metal5") else 2)
    write_png(args.out, width, height, pixels)
    print(f"{args.out}: {width} x {height} pixels, {len(places)} cells, {len(paths)} wiring paths")


if __name__ == "__main__":
    main()
