#!/usr/bin/env python3
"""Copies a top-level DEF with one partition moved east, which widens the channel to its west."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path")
    parser.add_argument("--instance", default="u_partition3")
    parser.add_argument("--east-um", type=float, default=20.16)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    text = open(args.def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pattern = re.compile(rf"^(\s*-\s+{re.escape(args.instance)}\s+\S+\s+\+\s+(?:FIXED|PLACED)\s+\(\s*)(-?\d+)", re.M)
    moved, count = pattern.subn(lambda m: m.group(1) + str(int(m.group(2)) + round(args.east_um * units)), text)
    if count != 1:
        sys.exit(f"move_partition.py: {count} placements of {args.instance} in {args.def_path}")
    open(args.output, "w").write(moved)
    print(f"{args.output}: {args.instance} moved {args.east_um} um east")


if __name__ == "__main__":
    main()
