#!/usr/bin/env python3
"""Bad inputs for the route checks of a metal-only change, each made from a good run with one fault.

The faults land on the nets that the route plan names: a routed net of the change (the first planned
whole route), a net that the change left alone, and the change's other nets."""

import argparse
import os
import re
import sys

# case -> (file that gets the fault, check that must fail)
CASES = {
    "metal4": ("routed.def", "a stray Metal4 wire on a routed net of the change: the layer check"),
    "unchanged": ("final.def", "an extra Metal2 wire on a net outside the change: the unchanged nets"),
    "open": ("routed.def", "a routed net of the change without one of its vias from Metal1: the connectivity check"),
    "short": ("routed.def", "a wrong-way Metal2 wire of a routed net across its neighbours: the design rule check"),
    "antenna": ("routed.def", "1,500 um of Metal3 on a routed net, cut from its tie: the antenna check"),
    "count": ("final.def", "a changed net with its patched wiring: the count of rerouted nets"),
    "format": ("routed.def", "a wire end written without '*': the DEF read back from the database"),
    "components": ("final.def", "a filler cell moved by one site: the COMPONENTS section"),
    "unmoved": ("final.def", "the base's layout, without the change: the count of rerouted nets"),
}

POINT = re.compile(r"\( (-?\d+) (-?\d+) \)")


def entry_span(lines, name):
    """First and last line index of a net entry in the NETS section."""
    first = next(i for i, line in enumerate(lines) if line.startswith(f"    - {name} ") and "( " in line)
    last = next(i for i in range(first, len(lines)) if lines[i].endswith(" ;"))
    return first, last


def add_item(lines, name, item):
    first, last = entry_span(lines, name)
    lines[last] = lines[last][:-2]
    lines.insert(last + 1, f"      NEW {item} ;")


def first_point(lines, name, layer):
    """The first point of the net's wiring on a layer."""
    first, last = entry_span(lines, name)
    for line in lines[first : last + 1]:
        match = re.search(rf"(?:ROUTED|NEW) {layer} " + POINT.pattern, line)
        if match:
            return int(match.group(1)), int(match.group(2))
    raise SystemExit(f"FAIL {name} has no wiring on {layer}")


def read_plan(path):
    rows = {}
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "net":
                rows[fields[0]] = fields[1]
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("--good", required=True, help="the good run's file named for the case")
    parser.add_argument("--plan", required=True, help="the good run's route plan")
    parser.add_argument("--patched", help="the patched DEF, for the case count")
    parser.add_argument("--base", help="the base's DEF, for the case unmoved")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    plan = read_plan(args.plan)
    routed = [name for name, mode in plan.items() if mode == "whole"]
    if not routed:
        raise SystemExit("FAIL the plan routes no net whole")
    net = routed[0]
    with open(args.good) as file:
        lines = file.read().split("\n")
    case = args.case
    if case == "metal4":
        x, y = first_point(lines, net, "Metal3")
        add_item(lines, net, f"Metal4 ( {x} {y} ) ( * {y + 30000} )")
    elif case == "unchanged":
        first = lines.index(next(line for line in lines if line.startswith("NETS ")))
        other = next(re.match(r"    - (\S+) ", lines[i + 1]).group(1) for i in range(first, len(lines) - 1)
                     if lines[i + 1].startswith("    - ") and "+ ROUTED Metal2" in lines[i + 2]
                     and re.match(r"    - (\S+) ", lines[i + 1]).group(1) not in plan)
        x, y = first_point(lines, other, "Metal2")
        add_item(lines, other, f"Metal2 ( {x} {y} ) ( * {y + 2940} )")
    elif case == "open":
        first, last = entry_span(lines, net)
        vias = [i for i in range(first, last + 1) if re.search(r" Metal1 \( \S+ \S+ \) Via1_\w+", lines[i])]
        removed = lines.pop(vias[0])
        if removed.endswith(" ;"):
            lines[vias[0] - 1] += " ;"
    elif case == "short":
        x, y = first_point(lines, net, "Metal2")
        add_item(lines, net, f"Metal2 ( {x} {y} ) ( {x + 30000} * )")
    elif case == "antenna":
        # A tie's diffusion on Metal1 protects every wire of its net, so the via down to the tie goes too,
        # which leaves the gate side with the long wire alone.
        first, last = entry_span(lines, net)
        ties = re.findall(r"\( (\S+_tie(?:hi|lo)) \S+ \)", lines[first])
        if len(ties) != 1:
            raise SystemExit(f"FAIL {net} has {len(ties)} tie pins, one expected")
        with open(args.patched) as file:
            place = next(POINT.search(line) for line in file if line.startswith(f"    - {ties[0]} "))
        tie_x, tie_y = int(place.group(1)), int(place.group(2))
        vias = [i for i in range(first, last + 1) if re.search(r" Metal1 \( \S+ \S+ \) Via1_\w+", lines[i])]
        nearest = min(vias, key=lambda i: sum(abs(int(a) - b) for a, b in zip(POINT.search(lines[i]).groups(), (tie_x, tie_y))))
        removed = lines.pop(nearest)
        if removed.endswith(" ;"):
            lines[nearest - 1] += " ;"
        x, y = first_point(lines, net, "Metal3")
        add_item(lines, net, f"Metal3 ( {x} {y} ) ( {x - 1500000} * )")
    elif case == "count":
        with open(args.patched) as file:
            patched = file.read().split("\n")
        other = next(name for name, mode in plan.items() if name != net)
        first, last = entry_span(patched, other)
        good_first, good_last = entry_span(lines, other)
        lines[good_first : good_last + 1] = patched[first : last + 1]
    elif case == "format":
        first, last = entry_span(lines, net)
        index = next(i for i in range(first, last + 1) if re.search(r"\( \S+ \S+ \) \( \S+ \* \)", lines[i]))
        y = re.search(r"\( \S+ (\S+) \) \( \S+ \* \)", lines[index]).group(1)
        lines[index] = re.sub(r"\( (\S+) \* \)", rf"( \1 {y} )", lines[index], count=1)
    elif case == "components":
        index = next(i for i, line in enumerate(lines) if re.match(r"    - FILLER_\S+ sg13g2_fill_1 ", line))
        lines[index] = re.sub(r"\( (\d+) ", lambda m: f"( {int(m.group(1)) + 480} ", lines[index], count=1)
    elif case == "unmoved":
        with open(args.base) as file:
            lines = file.read().split("\n")
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as file:
        file.write("\n".join(lines))
    print(f"{case}: {CASES[case][1]} ({net})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
