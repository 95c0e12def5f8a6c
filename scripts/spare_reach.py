#!/usr/bin/env python3
"""Worst Manhattan distance from a placed logic cell to the nearest spare group of a level."""

import argparse
import pathlib
import re
import sys
from collections import defaultdict

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from spare_use import GATE_CELL, net_pins, spare_gates, used_spares  # noqa: E402

NOT_LOGIC = ("sg13g2_fill_", "sg13g2_decap_", "sg13g2_antenna")
SPARE = re.compile(r"spare_(\d+)_")


def read_sizes(lef_path):
    sizes = {}
    master = None
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
    if not sizes:
        sys.exit(f"no cell sizes in {lef_path}")
    return sizes


def read_components(def_path):
    with open(def_path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    start = text.find("\nCOMPONENTS ")
    end = text.find("END COMPONENTS")
    if not units or start < 0 or end < 0:
        sys.exit(f"{def_path}: no units or no COMPONENTS section")
    scale = float(units.group(1))
    declared = int(text[start:].split()[1])
    placed = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
    components = []
    for entry in text[start:end].split(";")[:-1]:
        if not entry.strip() or entry.strip().startswith("COMPONENTS"):
            entry = entry[entry.find("-"):] if "-" in entry else ""
            if not entry:
                continue
        match = placed.search(entry)
        if not match:
            sys.exit(f"{def_path}: unplaced or unread component: {entry.strip()[:80]}")
        name, master, x, y, orient = match.groups()
        components.append((name, master, int(x) / scale, int(y) / scale, orient))
    if len(components) != declared:
        sys.exit(f"{def_path}: {declared} components declared, {len(components)} read")
    masters = {name.replace("\\", ""): master for name, master, *_ in components}
    try:
        pins_of = net_pins(text)
    except ValueError as error:
        sys.exit(f"{def_path}: {error}")
    used = used_spares(masters, pins_of)
    gates, faults = spare_gates(masters, pins_of)
    if faults:
        sys.exit(f"{def_path}: {faults[0]}")
    # A spare clock gate in use counts with its ties as spare cells in use.
    for gate, in_use in gates.items():
        if in_use:
            used.update({name: "clock gate in use" for name in (gate, f"{gate}_tielo", f"{gate}_tiehi")})
    return components, used, gates


def box_distance(x, y, box):
    x0, y0, x1, y1 = box
    return max(x0 - x, 0, x - x1) + max(y0 - y, 0, y - y1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True, help="the standard cells' LEF")
    parser.add_argument("--limit", type=float, required=True, help="um")
    parser.add_argument("--cells", type=int, default=15, help="cells in a whole group")
    parser.add_argument("--report")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    # A spare cell in use is logic, and its group serves with the cells it has left.
    groups = defaultdict(list)
    group_cells = defaultdict(int)
    group_used = defaultdict(int)
    logic = []
    components, used, gates = read_components(args.def_path)
    for name, master, x, y, orient in components:
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x, y, x + width, y + height)
        spare = SPARE.match(name.replace("\\", ""))
        in_use = name.replace("\\", "") in used
        if spare:
            group_cells[int(spare.group(1))] += 1
            group_used[int(spare.group(1))] += in_use
        if spare and not in_use:
            groups[int(spare.group(1))].append(box)
        elif GATE_CELL.fullmatch(name.replace("\\", "")) and not in_use:
            continue
        elif not master.startswith(NOT_LOGIC):
            logic.append((name, (x + width / 2, y + height / 2)))
    if not groups:
        sys.exit("no spare groups")
    if not logic:
        sys.exit("no logic cells")
    partial = [group for group, cells in group_cells.items() if cells != args.cells]
    if partial:
        sys.exit(f"groups with other than {args.cells} cells: {partial}")

    outlines = {}
    for group, boxes in groups.items():
        outlines[group] = (min(b[0] for b in boxes), min(b[1] for b in boxes),
                           max(b[2] for b in boxes), max(b[3] for b in boxes))
    served = defaultdict(int)
    worst = (-1.0, None, None)
    for name, (x, y) in logic:
        distance, group = min((box_distance(x, y, box), group) for group, box in outlines.items())
        served[group] += 1
        if distance > worst[0]:
            worst = (distance, name, group)

    lines = [f"groups {len(groups)}", f"logic_cells {len(logic)}", f"spares_used {len(used)}",
             f"spare_gates {len(gates)} in_use {sum(gates.values())}",
             f"worst_um {worst[0]:.2f} cell {worst[1]} group {worst[2]}", f"limit_um {args.limit:.2f}"]
    for group in sorted(outlines):
        x0, y0, x1, y1 = outlines[group]
        lines.append(f"group {group} at {x0:.2f} {y0:.2f} serves {served[group]}"
                     + (f" with {len(groups[group])} cells left" if group_used[group] else ""))
    verdict = "PASS" if worst[0] <= args.limit else "FAIL"
    lines.append(f"spare reach {verdict}: {worst[0]:.2f} um against {args.limit:.2f} um")
    text = "\n".join(lines) + "\n"
    if args.report:
        with open(args.report, "w") as report:
            report.write(text)
    print(text, end="")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
