#!/usr/bin/env python3
"""Copies a level's hand-off views with four faults: the LEF 0.48 um wider and without the pin
scan_in[0], bist_done given as an input in the slow Liberty, and zone_weight one bit narrower in the
netlist with supply pins."""
import argparse
import os
import re
import sys


def replace_once(text, pattern, replacement, flags=0):
    changed, count = re.subn(pattern, replacement, text, count=1, flags=flags)
    if not count:
        sys.exit(f"break_views: no match for {pattern!r}")
    return changed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--views", required=True, help="the level's hand-off folder")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    os.makedirs(args.output, exist_ok=True)
    level, views = args.level, args.views

    lef = open(os.path.join(views, f"{level}.lef")).read()
    lef = replace_once(lef, r"SIZE ([\d.]+) BY",
                       lambda match: f"SIZE {float(match.group(1)) + 0.48:.2f} BY")
    lef = replace_once(lef, r"^\s*PIN scan_in\[0\]\s*$.*?^\s*END scan_in\[0\]\s*$\n", "", re.M | re.S)
    open(os.path.join(args.output, f"{level}.lef"), "w").write(lef)

    liberty = open(os.path.join(views, f"{level}_slow.lib")).read()
    liberty = replace_once(liberty, r'(pin\("bist_done"\)\s*\{\s*direction\s*:\s*)output', r"\1input")
    open(os.path.join(args.output, f"{level}_slow.lib"), "w").write(liberty)

    netlist = open(os.path.join(views, f"{level}.pg.v")).read()
    netlist = replace_once(netlist, r"input \[7:0\] zone_weight;", "input [6:0] zone_weight;")
    open(os.path.join(args.output, f"{level}.pg.v"), "w").write(netlist)
    return 0


if __name__ == "__main__":
    sys.exit(main())
