#!/usr/bin/env python3
"""Partition and die outlines at a target utilization (cells and macros over the core)."""
import argparse
import math
import re
import sys

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78


def snap_up(value, step):
    return math.ceil(round(value / step, 6)) * step


def design_area(text):
    found = re.findall(r"Design area ([0-9.]+) um\^2", text)
    if not found:
        sys.exit("outline: no design area in the report")
    return float(found[-1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--area", type=float, help="cells and macros, um2")
    parser.add_argument("--report", help="a log holding the area report of the placed design")
    shape = parser.add_mutually_exclusive_group(required=True)
    shape.add_argument("--width", type=float, help="core width, um")
    shape.add_argument("--aspect", type=float, help="core height over width")
    parser.add_argument("--utilization", type=float, default=0.53)
    parser.add_argument("--margin", type=float, nargs=2, default=(2.40, 3.78), help="die margin x y, um")
    args = parser.parse_args()

    if args.report:
        with open(args.report) as report:
            area = design_area(report.read())
    elif args.area:
        area = args.area
    else:
        sys.exit("outline: give --area or --report")

    if args.width:
        width = snap_up(args.width, SITE_WIDTH)
    else:
        width = snap_up(math.sqrt(area / args.utilization / args.aspect), SITE_WIDTH)
    height = snap_up(area / args.utilization / width, ROW_HEIGHT)
    margin_x, margin_y = args.margin
    print(f"# design area {area:.0f} um2, core {width:.2f} x {height:.2f} um, "
          f"utilization {100 * area / (width * height):.2f}%")
    print(f"export DIE_AREA = 0 0 {width + 2 * margin_x:.2f} {height + 2 * margin_y:.2f}")
    print(f"export CORE_AREA = {margin_x:.2f} {margin_y:.2f} {width + margin_x:.2f} {height + margin_y:.2f}")


if __name__ == "__main__":
    main()
