#!/usr/bin/env python3
"""The hand-off's spare list against the level's netlist and LEF: every spare cell listed once, with its
netlist master, inside the outline, whole groups, and a clock that is one of the level's input ports. Each
spare clock gate is listed with its two ties, and each group's flop names a listed gate on its own clock.
After a metal-only change, the cells marked in use must be those that its change list connects."""

import argparse
import csv
import re
import sys
from collections import Counter, defaultdict

GROUP_CELLS = Counter({"sg13g2_tielo": 2, "sg13g2_tiehi": 1, "sg13g2_nand2_2": 2, "sg13g2_nor2_2": 2,
                       "sg13g2_inv_2": 2, "sg13g2_mux2_2": 1, "sg13g2_a21oi_1": 1, "sg13g2_o21ai_1": 1,
                       "sg13g2_xor2_1": 1, "sg13g2_buf_4": 1, "sg13g2_sdfrbp_1": 1})
SPARE = re.compile(r"spare_(\d+)_\w+_\d+")
GATE_CELL = re.compile(r"(spare_gate_(\d+))(?:_(tielo|tiehi))?")
GATE_MASTERS = {None: "sg13g2_slgcp_1", "tielo": "sg13g2_tielo", "tiehi": "sg13g2_tiehi"}


def netlist_spares(path):
    with open(path) as handle:
        text = handle.read()
    found = {}
    for master, name in re.findall(r"^\s*(sg13g2_\w+)\s+\\?(spare_\S+)\s*\(", text, re.M):
        found[name] = master
    return found


def lef_outline_and_inputs(path, level):
    with open(path) as handle:
        text = handle.read()
    macro = re.search(rf"^MACRO {re.escape(level)}\s*$(.*?)^END {re.escape(level)}\s*$", text, re.M | re.S)
    if not macro:
        sys.exit(f"FAIL {path}: no MACRO {level}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", macro.group(1), re.M)
    inputs = {name for name, block in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1),
                                                 re.M | re.S) if re.search(r"DIRECTION\s+INPUT", block)}
    return (float(size.group(1)), float(size.group(2))), inputs


def changed_spares(path):
    spares = set()
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != 4:
            sys.exit(f"FAIL {path}: unparsed line {number}")
        for pin in filter(None, fields[2].split(",")):
            instance = pin.rsplit("/", 1)[0]
            if SPARE.fullmatch(instance):
                spares.add(instance)
            elif GATE_CELL.fullmatch(instance):
                spares.update({instance, GATE_CELL.fullmatch(instance).group(1)})
    return spares


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--spares", required=True, help="the spare list")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--changes", help="change list of the metal-only change")
    args = parser.parse_args()

    (width, height), inputs = lef_outline_and_inputs(args.lef, args.level)
    in_netlist = netlist_spares(args.netlist)
    faults = []
    listed = {}
    groups = defaultdict(Counter)
    clocks = defaultdict(set)
    try:
        with open(args.spares, newline="") as stream:
            rows = list(csv.DictReader(stream))
    except OSError as error:
        sys.exit(f"FAIL {error}")
    columns = {"instance", "master", "group", "x_um", "y_um", "orientation", "clock", "clock_gate"}
    if args.changes:
        columns |= {"function", "net"}
    if not rows or set(rows[0]) != columns:
        sys.exit(f"FAIL {args.spares}: no rows or not the list's columns")
    in_use = set()
    gates = defaultdict(dict)
    flop_gates = {}
    for row in rows:
        name = row["instance"]
        match = SPARE.fullmatch(name)
        gate = GATE_CELL.fullmatch(name)
        if not match and not gate:
            faults.append(f"{name} is not a spare cell's name")
            continue
        expected = f"group {int(match.group(1)):02d}" if match else f"gate {int(gate.group(2)):02d}"
        if row["group"] != expected:
            faults.append(f"{name} is given to {row['group'] or 'no group'}, not {expected}")
        if name in listed:
            faults.append(f"{name} is listed twice")
        listed[name] = row["master"]
        if in_netlist.get(name) != row["master"]:
            faults.append(f"{name} is {in_netlist.get(name, 'missing')} in the netlist, {row['master']} in the list")
        x, y = float(row["x_um"]), float(row["y_um"])
        if not (0 <= x < width and 0 <= y < height):
            faults.append(f"{name} at {x} {y} lies outside the {width} x {height} um outline")
        if row["clock"] not in inputs:
            faults.append(f"{name}: clock {row['clock']} is not an input of {args.level}")
        if args.changes and (row["function"] or row["net"]):
            in_use.add(name)
            if not (row["function"] and row["net"]):
                faults.append(f"{name} is marked in use without its function or net")
        if gate:
            gates[gate.group(1)][gate.group(3)] = row
            if row["master"] != GATE_MASTERS[gate.group(3)]:
                faults.append(f"{name} is {row['master']}, and a spare clock gate's "
                              f"{gate.group(3) or 'cell'} must be {GATE_MASTERS[gate.group(3)]}")
            if row["clock_gate"]:
                faults.append(f"{name} names clock gate {row['clock_gate']}")
            continue
        groups[match.group(1)][row["master"]] += 1
        clocks[match.group(1)].add(row["clock"])
        if "sdfrbp" in row["master"]:
            flop_gates[name] = (row["clock_gate"], row["clock"])
        elif row["clock_gate"]:
            faults.append(f"{name} is no flop and names clock gate {row['clock_gate']}")
    for name in sorted(set(in_netlist) - set(listed)):
        faults.append(f"{name} ({in_netlist[name]}) is in the netlist and not in the list")

    # Spare clock gates and the flops behind them
    gate_clocks = {}
    for gate, cells in sorted(gates.items()):
        missing = [f"its {role}" if role else "the gate cell" for role in GATE_MASTERS if role not in cells]
        if missing:
            faults.append(f"{gate} is listed without {' and '.join(missing)}")
        if len({row["clock"] for row in cells.values()}) != 1:
            faults.append(f"{gate} and its ties give more than one clock")
        if None in cells:
            gate_clocks[gate] = cells[None]["clock"]
    netlist_gates = any(GATE_CELL.fullmatch(name) for name in in_netlist)
    clocking = set()
    for flop, (gate, clock) in sorted(flop_gates.items()):
        if not gate:
            if netlist_gates:
                faults.append(f"{flop} names no spare clock gate")
        elif gate not in gate_clocks:
            faults.append(f"{flop} names clock gate {gate}, which is not listed as a spare clock gate")
        elif gate_clocks[gate] != clock:
            faults.append(f"{flop} is on clock {clock} and its gate {gate} on {gate_clocks[gate]}")
        clocking.add(gate)
    for gate in sorted(set(gate_clocks) - clocking):
        faults.append(f"{gate} clocks no listed spare flop")
    for group, cells in sorted(groups.items()):
        if cells != GROUP_CELLS:
            faults.append(f"group {group} holds {dict(cells)}")
        if len(clocks[group]) != 1:
            faults.append(f"group {group} gives {len(clocks[group])} clocks")
    if args.changes:
        changed = changed_spares(args.changes)
        for name in sorted(changed - in_use):
            faults.append(f"{name} is connected by the change list and not marked in use")
        for name in sorted(in_use - changed):
            faults.append(f"{name} is marked in use and not connected by the change list")
    for fault in faults:
        print(f"FAIL {args.level} spare list: {fault}")
    if faults:
        return 1
    print(f"PASS {args.level} spare list: {len(rows)} cells in {len(groups)} groups and {len(gates)} clock gates"
          + (f", {len(in_use)} in use" if args.changes else "")
          + f", clocks {', '.join(sorted(set().union(*clocks.values())))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
