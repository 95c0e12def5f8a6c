#!/usr/bin/env python3
"""Holds the hand-off views of one level to each other: the same ports with the same directions and bus
widths in the LEF, every Liberty model and both netlists, supply pins in each, timed scan ports in the
shift models, and the LEF's size equal to the outline fixed at RTL freeze and inside the locked
die-area goal."""
import argparse
import os
import re
import sys
import tomllib

SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


class Failed(Exception):
    pass


def read(path):
    if not os.path.isfile(path):
        raise Failed(f"missing {path}")
    return open(path).read()


# PORTS OF EACH VIEW
# Each reader gives {bit: direction} for the signal ports, {bus: (msb, lsb)} and the supply pins.
def bus_of(bit):
    match = re.fullmatch(r"(.+)\[(\d+)\]", bit)
    return (match.group(1), int(match.group(2))) if match else (bit, None)


def ranges_from_bits(bits):
    found = {}
    for bit in bits:
        name, index = bus_of(bit)
        if index is not None:
            found.setdefault(name, []).append(index)
    return {name: (max(indices), min(indices)) for name, indices in found.items()}


def lef_view(path, level):
    text = read(path)
    macro = re.search(rf"^MACRO {re.escape(level)}\s*$(.*?)^END {re.escape(level)}\s*$", text, re.M | re.S)
    if not macro:
        raise Failed(f"{path}: no MACRO {level}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise Failed(f"{path}: no SIZE")
    bits, supplies = {}, {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name, block = pin.group(1), pin.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", block)
        use = re.search(r"USE\s+(\w+)", block)
        if not direction:
            raise Failed(f"{path}: pin {name} has no DIRECTION")
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies[name] = {"use": use.group(1),
                              "ports": [re.findall(r"LAYER\s+(\S+)\s*;", port)
                                        for port in re.findall(r"PORT(.*?)END", block, re.S)]}
        else:
            bits[name] = direction.group(1).lower()
    return {"bits": bits, "ranges": ranges_from_bits(bits), "supplies": supplies,
            "size": (float(size.group(1)), float(size.group(2)))}


def liberty_view(path, level):
    text = read(path)
    types = {}
    for match in re.finditer(r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\}', text, re.S):
        fields = dict(re.findall(r"(\w+)\s*:\s*([^;]+);", match.group(2)))
        types[match.group(1)] = (int(fields["bit_from"]), int(fields["bit_to"]))
    cell = re.search(rf'cell\s*\(\s*"?{re.escape(level)}"?\s*\)', text)
    if not cell:
        raise Failed(f"{path}: no cell {level}")
    bits, ranges, supplies, arcs = {}, {}, {}, {}
    bus, bus_direction, depth, group = None, None, 0, []
    for line in text[cell.end():].splitlines():
        stripped = line.strip()
        opened = re.match(r'(pin|bus|pg_pin)\s*\(\s*"?([^")]+)"?\s*\)\s*\{', stripped)
        if opened:
            group.append((opened.group(1), opened.group(2), depth + 1))
            if opened.group(1) == "pg_pin":
                supplies[opened.group(2)] = True
            elif opened.group(1) == "bus":
                bus, bus_direction = opened.group(2), None
        direction = re.match(r"direction\s*:\s*(\w+)\s*;", stripped)
        if direction and group and group[-1][2] == depth:
            kind, name, _ = group[-1]
            if kind == "pin":
                bits[name] = direction.group(1)
            elif kind == "bus":
                bus_direction = direction.group(1)
        timing_type = re.match(r"timing_type\s*:\s*\"?(\w+)\"?\s*;", stripped)
        owner = next((name for kind, name, _ in reversed(group) if kind in ("pin", "bus")), None)
        if timing_type and owner:
            arcs.setdefault(owner, set()).add(timing_type.group(1))
        bus_type = re.match(r"bus_type\s*:\s*\"?(\w+)\"?\s*;", stripped)
        if bus_type and bus:
            if bus_type.group(1) not in types:
                raise Failed(f"{path}: bus {bus} has an undefined type {bus_type.group(1)}")
            ranges[bus] = types[bus_type.group(1)]
        depth += stripped.count("{") - stripped.count("}")
        while group and depth < group[-1][2]:
            kind, name, _ = group.pop()
            if kind == "bus":
                msb, lsb = ranges.get(name, (None, None))
                if msb is None:
                    raise Failed(f"{path}: bus {name} has no bus_type")
                for index in range(min(msb, lsb), max(msb, lsb) + 1):
                    bits.setdefault(f"{name}[{index}]", bus_direction)
                    arcs.setdefault(f"{name}[{index}]", set()).update(arcs.get(name, set()))
                bus = None
        if depth < 0:
            break
    if not bits:
        raise Failed(f"{path}: no pins in cell {level}")
    unknown = [bit for bit, direction in bits.items() if direction is None]
    if unknown:
        raise Failed(f"{path}: pin {unknown[0]} has no direction")
    return {"bits": bits, "ranges": ranges, "supplies": supplies, "arcs": arcs}


def netlist_view(path, level):
    text = re.sub(r"//[^\n]*", "", read(path))
    module = re.search(rf"^\s*module\s+{re.escape(level)}\b(.*?)^\s*endmodule", text, re.M | re.S)
    if not module:
        raise Failed(f"{path}: no module {level}")
    bits, ranges, supplies = {}, {}, {}
    for kind, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);",
                                            module.group(1), re.M):
        for name in (n.strip().lstrip("\\") for n in names.split(",")):
            if name in SUPPLIES:
                supplies[name] = True
                continue
            if msb:
                ranges[name] = (int(msb), int(lsb))
                for index in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    bits[f"{name}[{index}]"] = kind
            else:
                bits[name] = kind
    if not bits:
        raise Failed(f"{path}: module {level} has no ports")
    return {"bits": bits, "ranges": ranges, "supplies": supplies}


# OUTLINE
def frozen_outline(plan_path, level):
    """Die width and height of a level from the plan's table of outlines fixed at RTL freeze."""
    text = read(plan_path)
    item = "partition die" if level == "hacc_partition" else "top die"
    match = re.search(rf"\*\s+-\s+{item}\s*\n\s+-\s+.*?\n\s+-\s+([\d,.]+)\s+x\s+([\d,.]+)\s+um", text)
    if not match:
        raise Failed(f"{plan_path}: no '{item}' row among the outlines at RTL freeze")
    return tuple(float(value.replace(",", "")) for value in match.groups())


def area_goal(limits_path):
    with open(limits_path, "rb") as handle:
        limits = tomllib.load(handle)
    goals = [goal for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2"]
    if len(goals) != 1 or "min" not in goals[0] or "max" not in goals[0]:
        raise Failed(f"{limits_path}: no die_area_um2 goal with a min and a max")
    return goals[0]["min"], goals[0]["max"]


# SHIFT-MODE MODELS
# Shift holds scan_en and test_mode high, so every scan input reaches a flop and every scan output
# follows its chain. A model written under the func constraints times no scan output.
def shift_faults(name, liberty, bits):
    faults = []
    arcs = liberty["arcs"]
    scan_inputs = sorted(bit for bit in bits if bit.startswith("scan_in"))
    scan_outputs = sorted(bit for bit in bits if bit.startswith("scan_out"))
    if not scan_inputs or not scan_outputs:
        faults.append(f"{name}: the netlist has no scan ports to time")
    for bit in scan_inputs:
        kinds = arcs.get(bit, set())
        if not any(kind.startswith("setup") for kind in kinds) or not any(kind.startswith("hold") for kind in kinds):
            faults.append(f"{name} has no setup and hold check at {bit}")
    for bit in scan_outputs:
        if not arcs.get(bit, set()) & {"rising_edge", "falling_edge"}:
            faults.append(f"{name} times no clock-to-output at {bit}")
    return faults[:6]


# COMPARISON
def compare(reference_name, reference, name, view, faults):
    ref_bits, bits = reference["bits"], view["bits"]
    for bit in sorted(set(ref_bits) - set(bits))[:5]:
        faults.append(f"{name} has no port {bit}, which {reference_name} has")
    for bit in sorted(set(bits) - set(ref_bits))[:5]:
        faults.append(f"{name} has a port {bit}, which {reference_name} has not")
    if len(set(ref_bits) ^ set(bits)) > 10:
        faults.append(f"{name} and {reference_name} differ in {len(set(ref_bits) ^ set(bits))} port bits")
    for bit in sorted(set(ref_bits) & set(bits)):
        if ref_bits[bit] != bits[bit]:
            faults.append(f"{name} gives {bit} as {bits[bit]}, {reference_name} as {ref_bits[bit]}")
    for bus, width in sorted(reference["ranges"].items()):
        if bus in view["ranges"] and view["ranges"][bus] != width:
            faults.append(f"{name} gives bus {bus} as [{view['ranges'][bus][0]}:{view['ranges'][bus][1]}], "
                          f"{reference_name} as [{width[0]}:{width[1]}]")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="the func models")
    parser.add_argument("--shift-liberty", nargs="+", required=True, help="the shift models")
    parser.add_argument("--netlist", required=True, help="netlist without supply pins")
    parser.add_argument("--pg-netlist", required=True, help="netlist with supply pins")
    parser.add_argument("--plan", required=True, help="the plan, with the outlines at RTL freeze")
    parser.add_argument("--limits", required=True, help="the level's locked limits, with the die-area goal")
    parser.add_argument("--taps", type=int, default=0, help="supply pin shapes on TopMetal2 that each rail must have")
    args = parser.parse_args()

    faults = []
    try:
        netlist = netlist_view(args.netlist, args.level)
        pg_netlist = netlist_view(args.pg_netlist, args.level)
        lef = lef_view(args.lef, args.level)
        liberties = [(path, liberty_view(path, args.level)) for path in args.liberty + args.shift_liberty]
        width, height = frozen_outline(args.plan, args.level)
        low, high = area_goal(args.limits)
    except (Failed, OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL hand-off {args.level}: {error}")
        return 1

    # ports
    compare("the netlist", netlist, "the supply netlist", pg_netlist, faults)
    compare("the netlist", netlist, "the LEF", lef, faults)
    for path, liberty in liberties:
        compare("the netlist", netlist, os.path.basename(path), liberty, faults)

    for path, liberty in liberties:
        if path in args.shift_liberty:
            faults.extend(shift_faults(os.path.basename(path), liberty, netlist["bits"]))

    # supplies
    for supply, use in SUPPLIES.items():
        if supply not in pg_netlist["supplies"]:
            faults.append(f"the supply netlist has no port {supply}")
        if supply in netlist["supplies"]:
            faults.append(f"the netlist without supplies has a port {supply}")
        for path, liberty in liberties:
            if supply not in liberty["supplies"]:
                faults.append(f"{os.path.basename(path)} has no pg_pin {supply}")
        pin = lef["supplies"].get(supply)
        if not pin or pin["use"] != use:
            faults.append(f"the LEF has no {supply} pin with USE {use}")
        elif args.taps:
            taps = sum(1 for layers in pin["ports"] if layers == ["TopMetal2"])
            if taps != args.taps:
                faults.append(f"the LEF's {supply} pin has {taps} TopMetal2 taps, not {args.taps}")

    # outline
    lef_width, lef_height = lef["size"]
    if abs(lef_width - width) > 0.0005 or abs(lef_height - height) > 0.0005:
        faults.append(f"the LEF is {lef_width} x {lef_height} um, the frozen outline {width} x {height} um")
    if not low <= lef_width * lef_height <= high:
        faults.append(f"the LEF's area {lef_width * lef_height:.0f} um2 is outside the goal {low} to {high}")

    signals = len(netlist["bits"])
    print(f"hand-off {args.level}: {signals} port bits, {len(netlist['ranges'])} buses, "
          f"LEF {lef_width} x {lef_height} um, {len(args.liberty)} func and {len(args.shift_liberty)} shift Liberty models")
    for fault in faults:
        print(f"FAIL hand-off {args.level}: {fault}")
    if not faults:
        print(f"PASS hand-off {args.level}: ports, directions, buses, supplies, scan timing in shift and outline agree")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
