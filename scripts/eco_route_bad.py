#!/usr/bin/env python3
"""Bad inputs for the checks of the metal-only change, each made from a good run with one fault."""

import argparse
import os
import re
import sys

# case -> (file that gets the fault, check that must fail)
CASES = {
    "metal4": ("routed.def", "a stray Metal4 wire on a changed net: the layer check"),
    "unchanged": ("final.def", "an extra Metal2 wire on an unchanged net: the unchanged nets"),
    "open": ("routed.def", "a changed net without one of its vias from Metal1: the connectivity check"),
    "short": ("routed.def", "a Metal2 wire of a changed net across its neighbours: the design rule check"),
    "antenna": ("routed.def", "1,500 um of Metal3 on the gate side of the split net: the antenna check"),
    "count": ("final.def", "a changed net with its patched wiring: the count of rerouted nets"),
    "format": ("routed.def", "a wire end written without '*': the DEF read back from the database"),
    "components": ("final.def", "a filler cell moved by one site: the COMPONENTS section"),
}


def entry_span(lines, name):
    """First and last line index of a net entry in the NETS section."""
    first = next(i for i, line in enumerate(lines) if line.startswith(f"    - {name} ") and "( " in line)
    last = next(i for i in range(first, len(lines)) if lines[i].endswith(" ;"))
    return first, last


def add_item(lines, name, item):
    first, last = entry_span(lines, name)
    lines.insert(last, f"      NEW {item}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("--good", required=True, help="the good run's file named for the case")
    parser.add_argument("--patched", help="the patched DEF, for the case count")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.good) as file:
        lines = file.read().split("\n")
    case = args.case
    if case == "metal4":
        add_item(lines, "eco_read0_data", "Metal4 ( 463200 1500000 ) ( * 1530000 )")
    elif case == "unchanged":
        add_item(lines, "_00001_", "Metal2 ( 990720 1597680 ) ( * 1600620 )")
    elif case == "open":
        first, last = entry_span(lines, "eco_read0_data")
        vias = [i for i in range(first, last + 1) if re.search(r" Metal1 \( \S+ \S+ \) Via1_\w+", lines[i])]
        removed = lines.pop(vias[0])
        if removed.endswith(" ;"):
            lines[vias[0] - 1] += " ;"
    elif case == "short":
        add_item(lines, "eco_read0_data", "Metal2 ( 463200 1500000 ) ( * 1530000 )")
    elif case == "antenna":
        add_item(lines, "eco_scan_in_9_far", "Metal3 ( 2064960 1513680 ) ( 3564960 * )")
    elif case == "count":
        with open(args.patched) as file:
            patched = file.read().split("\n")
        first, last = entry_span(patched, "net4218")
        good_first, good_last = entry_span(lines, "net4218")
        lines[good_first : good_last + 1] = patched[first : last + 1]
    elif case == "format":
        first, last = entry_span(lines, "eco_read0_data")
        index = next(i for i in range(first, last + 1) if re.search(r"\( \S+ \S+ \) \( \S+ \* \)", lines[i]))
        y = re.search(r"\( \S+ (\S+) \) \( \S+ \* \)", lines[index]).group(1)
        lines[index] = re.sub(r"\( (\S+) \* \)", rf"( \1 {y} )", lines[index], count=1)
    elif case == "components":
        index = next(i for i, line in enumerate(lines) if re.match(r"    - FILLER_\S+ sg13g2_fill_1 ", line))
        lines[index] = re.sub(r"\( (\d+) ", lambda m: f"( {int(m.group(1)) + 480} ", lines[index], count=1)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as file:
        file.write("\n".join(lines))
    print(f"{case}: {CASES[case][1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
