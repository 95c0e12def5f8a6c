#!/usr/bin/env python3
"""Copies a LEF with every shape of one pin moved east."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--east", type=float, default=0.48, help="um")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    text = open(args.lef).read()
    pin = re.search(rf"^\s*PIN {re.escape(args.pin)}\s*$.*?^\s*END {re.escape(args.pin)}\s*$", text, re.M | re.S)
    if not pin:
        sys.exit(f"move_pin: no pin {args.pin} in {args.lef}")

    def move(match):
        x1, y1, x2, y2 = (float(value) for value in match.group(2).split())
        return f"{match.group(1)}{x1 + args.east:g} {y1:g} {x2 + args.east:g} {y2:g} ;"

    block, count = re.subn(r"(RECT\s+)([-\d.]+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+)\s*;", move, pin.group(0))
    if not count:
        sys.exit(f"move_pin: pin {args.pin} has no RECT")
    open(args.output, "w").write(text[:pin.start()] + block + text[pin.end():])
    return 0


if __name__ == "__main__":
    sys.exit(main())
