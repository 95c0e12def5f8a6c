#!/usr/bin/env python3
"""Spare cells of a level from its final DEF: instance, master, place and the clock of the group's flop."""

import argparse
import csv
import re
import sys
from collections import defaultdict

SPARE = re.compile(r"spare_(\d+)_\w+_\d+")
# Input pin that a clock-tree cell passes the clock through
CLOCK_INPUT = {"CLK": None, "A": None}


def pin_directions(lef_paths):
    directions = {}
    for path in lef_paths:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif len(words) >= 2 and words[0] == "DIRECTION" and master and pin:
                    directions[(master, pin)] = words[1]
    if not directions:
        sys.exit("no pin directions in the LEF files")
    return directions


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    components = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, re.M | re.S)
    if not units or not components or not nets:
        sys.exit(f"{path}: no units, COMPONENTS or NETS section")
    scale = float(units.group(1))
    places = {}
    for entry in components.group(2).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            places[name.replace("\\", "")] = (master, int(x) / scale, int(y) / scale, orient)
    if len(places) != int(components.group(1)):
        sys.exit(f"{path}: {components.group(1)} components declared, {len(places)} placed")
    net_of = {}
    pins_of = defaultdict(list)
    ports_of = defaultdict(list)
    for entry in nets.group(2).split(";"):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head:
            continue
        net = head.group(1)
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0]):
            if inst == "PIN":
                ports_of[net].append(pin)
            else:
                inst = inst.replace("\\", "")
                net_of[(inst, pin)] = net
                pins_of[net].append((inst, pin))
    return places, net_of, pins_of, ports_of


def clock_of(flop, places, net_of, pins_of, ports_of, directions):
    """The port that a flop's clock comes from, through the tree's buffers, inverters and gates."""
    net = net_of.get((flop, "CLK"))
    for _ in range(64):
        if net is None:
            return None
        if ports_of[net]:
            return ports_of[net][0]
        drivers = [(inst, pin) for inst, pin in pins_of[net]
                   if directions.get((places[inst][0], pin)) == "OUTPUT"]
        if len(drivers) != 1:
            return None
        inst = drivers[0][0]
        inputs = [pin for pin in CLOCK_INPUT if (inst, pin) in net_of]
        if not inputs:
            return None
        net = net_of[(inst, inputs[0])]
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every master")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = pin_directions(args.lef)
    places, net_of, pins_of, ports_of = read_def(args.def_path)
    groups = defaultdict(list)
    for name in places:
        match = SPARE.fullmatch(name)
        if match:
            groups[int(match.group(1))].append(name)
    if not groups:
        sys.exit(f"{args.def_path}: no spare cells")

    rows = []
    for group in sorted(groups):
        flops = [name for name in groups[group] if "sdfrbp" in places[name][0]]
        if len(flops) != 1:
            sys.exit(f"spare group {group} has {len(flops)} flops")
        clock = clock_of(flops[0], places, net_of, pins_of, ports_of, directions)
        if clock is None:
            sys.exit(f"no clock port found behind {flops[0]}")
        for name in sorted(groups[group]):
            master, x, y, orient = places[name]
            rows.append([name, master, f"{x:.2f}", f"{y:.2f}", orient, clock])
    with open(args.out, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["instance", "master", "x_um", "y_um", "orientation", "clock"])
        writer.writerows(rows)
    print(f"{args.out}: {len(rows)} spare cells in {len(groups)} groups")
    return 0


if __name__ == "__main__":
    sys.exit(main())
