#!/usr/bin/env python3
"""Spare cells of a level from its final DEF: instance, master, group, place and the clock of the group's flop,
with the spare clock gate that clocks it, and each spare clock gate with its two ties. After a metal-only
change, each cell in use also gets its function and the net it drives."""

import argparse
import csv
import pathlib
import re
import sys
from collections import defaultdict

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from spare_use import GATE, GATE_CELL, net_pins, spare_gates, used_spares  # noqa: E402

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


def clock_of(cell, places, net_of, pins_of, ports_of, directions):
    """The port that a cell's clock comes from, through the tree's buffers, inverters and gates, and the
    first spare clock gate on the way."""
    net = net_of.get((cell, "CLK"))
    gate = ""
    for _ in range(64):
        if net is None:
            return None, gate
        if ports_of[net]:
            return ports_of[net][0], gate
        drivers = [(inst, pin) for inst, pin in pins_of[net]
                   if directions.get((places[inst][0], pin)) == "OUTPUT"]
        if len(drivers) != 1:
            return None, gate
        inst = drivers[0][0]
        if not gate and GATE.fullmatch(inst):
            gate = inst
        inputs = [pin for pin in CLOCK_INPUT if (inst, pin) in net_of]
        if not inputs:
            return None, gate
        net = net_of[(inst, inputs[0])]
    return None, gate


def changed_spares(path):
    """Spare cells that a change list (net, kind, added pins, removed pins) connects."""
    spares = set()
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"{error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != 4:
            sys.exit(f"{path}: unparsed line {number}: {line}")
        for pin in filter(None, fields[2].split(",")):
            instance = pin.rsplit("/", 1)[0]
            if SPARE.fullmatch(instance):
                spares.add(instance)
            elif GATE_CELL.fullmatch(instance):
                spares.add(instance)
                spares.add(GATE_CELL.fullmatch(instance).group(1))
    if not spares:
        sys.exit(f"{path}: no spare cell among the added pins")
    return spares


def function_of(name, master, net_of):
    """A used cell's function, named from the change's nets, and the nets on its outputs."""
    gate = GATE_CELL.fullmatch(name)
    if gate:
        if gate.group(2):
            return f"enable of {gate.group(1)}", net_of.get((name, "L_HI"), "")
        return "clock gate in use", net_of.get((name, "GCLK"), "")
    outputs = [net_of[(name, pin)] for pin in ("Y", "X", "Q", "Q_N") if (name, pin) in net_of]
    if "sdfrbp" in master:
        held = re.sub(r"^eco_|_next$", "", net_of.get((name, "D"), ""))
        held = re.sub(r"(\D)(\d+)$", r"\1[\2]", held)
        return f"register {held}", " ".join(outputs)
    role = "buffer" if "buf" in master else "gate"
    return f"{role} {re.sub(r'^eco_', '', outputs[0]) if outputs else 'with no output'}", " ".join(outputs)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every master")
    parser.add_argument("--changes", help="change list of the metal-only change, for the cells in use")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = pin_directions(args.lef)
    places, net_of, pins_of, ports_of = read_def(args.def_path)
    masters = {name: place[0] for name, place in places.items()}
    with open(args.def_path) as handle:
        pins = net_pins(handle.read())
    used = used_spares(masters, pins)
    gates, faults = spare_gates(masters, pins)
    if faults:
        sys.exit(f"{args.def_path}: {faults[0]}")
    # A gate in use is enabled by its tiehi, and its tielo stays spare.
    for gate, in_use in gates.items():
        if in_use:
            used.update({gate: "clock gate in use", f"{gate}_tiehi": "enable of a clock gate in use"})
    if used and not args.changes:
        sys.exit(f"{args.def_path}: {len(used)} spare cells in use, give the change list")
    if args.changes:
        changed = changed_spares(args.changes)
        if changed != set(used):
            sys.exit(f"{args.changes} connects {sorted(changed - set(used))[:5]} not in use in the DEF, "
                     f"and the DEF uses {sorted(set(used) - changed)[:5]} beyond it")
    groups = defaultdict(list)
    for name in places:
        match = SPARE.fullmatch(name)
        if match:
            groups[int(match.group(1))].append(name)
    if not groups:
        sys.exit(f"{args.def_path}: no spare cells")

    rows = []

    def add_row(name, group, clock, clock_gate):
        master, x, y, orient = places[name]
        rows.append([name, master, group, f"{x:.2f}", f"{y:.2f}", orient, clock, clock_gate])
        if args.changes:
            rows[-1] += function_of(name, master, net_of) if name in used else ["", ""]

    # Spare groups
    clocking_gates = set()
    for group in sorted(groups):
        flops = [name for name in groups[group] if "sdfrbp" in places[name][0]]
        if len(flops) != 1:
            sys.exit(f"spare group {group} has {len(flops)} flops")
        clock, gate = clock_of(flops[0], places, net_of, pins_of, ports_of, directions)
        if clock is None:
            sys.exit(f"no clock port found behind {flops[0]}")
        if gates and gate not in gates:
            sys.exit(f"{flops[0]} is clocked by no spare clock gate")
        clocking_gates.add(gate)
        for name in sorted(groups[group]):
            add_row(name, f"group {group:02d}", clock, gate if name in flops else "")

    # Spare clock gates and their ties, on the gate's own clock
    for gate in sorted(gates):
        if gate not in clocking_gates:
            sys.exit(f"{gate} clocks no spare group's flop")
        clock, _ = clock_of(gate, places, net_of, pins_of, ports_of, directions)
        if clock is None:
            sys.exit(f"no clock port found behind {gate}")
        for name in (gate, f"{gate}_tielo", f"{gate}_tiehi"):
            add_row(name, f"gate {int(GATE.fullmatch(gate).group(1)):02d}", clock, "")

    header = ["instance", "master", "group", "x_um", "y_um", "orientation", "clock", "clock_gate"]
    with open(args.out, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(header + (["function", "net"] if args.changes else []))
        writer.writerows(rows)
    print(f"{args.out}: {len(rows)} spare cells in {len(groups)} groups and {len(gates)} clock gates, "
          f"{len(used)} in use")
    return 0


if __name__ == "__main__":
    sys.exit(main())
