#!/usr/bin/env python3
"""Port budgets of a level's Liberty model against sign-off. 'harness' writes a netlist that holds one
instance of the level; 'compare' sets the model's worst slack at each port beside sign-off's and fails where they differ
by more than the tolerance."""
import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_handoff import Failed, netlist_view  # noqa: E402

SETUP = {"setup", "recovery", "output setup"}
HOLD = {"hold", "removal", "output hold"}


def harness(args):
    view = netlist_view(args.netlist, args.top)
    declared, connections = [], []
    names = sorted({re.sub(r"\[\d+\]$", "", bit) for bit in view["bits"]})
    for name in names:
        direction = next(kind for bit, kind in view["bits"].items() if re.sub(r"\[\d+\]$", "", bit) == name)
        width = "[{}:{}] ".format(*view["ranges"][name]) if name in view["ranges"] else ""
        declared.append(f"  {direction} {width}{name};")
        connections.append(f".{name}({name})")
    lines = [f"module {args.top}_harness ({', '.join(names)});", *declared,
             f"  {args.top} u_{args.top} ({', '.join(connections)});", "endmodule"]
    open(args.output, "w").write("\n".join(lines) + "\n")
    return 0


def signoff_rows(path):
    if not os.path.isfile(path):
        raise Failed(f"missing {path}")
    with open(path) as handle:
        return [row for row in csv.reader(handle, delimiter="\t")]


def interface(port):
    name = re.sub(r"\[\d+\]$", "", port)
    for prefix, group in (("hist_in", "histogram in"), ("hist_out", "histogram out"),
                          ("intensity", "intensity"), ("scan", "test"), ("test_mode", "test"),
                          ("rst_n", "core reset"), ("hresetn", "AHB"), ("zone_", "zone descriptor"),
                          ("bist_", "BIST"), ("clock_enable", "clock enable")):
        if name.startswith(prefix):
            return group
    return "AHB" if name[0] == "h" or name == "irq" else name


def references(path):
    """{clock: register} of the harness's reference file."""
    found = {}
    for row in signoff_rows(path):
        if len(row) != 4:
            raise Failed(f"{path}: unparsed line {row}")
        found[row[0]] = row[1]
    if not found:
        raise Failed(f"{path}: no reference register")
    return found


def signoff_slacks(rows):
    """{(port, side): worst slack} of sign-off's port paths, side setup or hold."""
    signoff = {}
    for row in rows:
        if not row or row[0] != "slack":
            continue
        side = "setup" if row[2] in SETUP else "hold" if row[2] in HOLD else None
        if side is None:
            continue
        end, start = row[5], row[6]
        port = end if row[2].startswith("output") else start
        if "/" in port:
            continue
        slack = float(row[4])
        key = (port, side)
        signoff[key] = min(slack, signoff.get(key, slack))
    return signoff


def model_slacks(path):
    """{(port, side): slack} of the harness's port slacks."""
    model = {}
    for row in signoff_rows(path):
        if len(row) != 4:
            raise Failed(f"{path}: unparsed line {row}")
        port, _, setup, hold = row
        for side, value in (("setup", setup), ("hold", hold)):
            if value != "-":
                model[(port, side)] = float(value)
    if not model:
        raise Failed(f"{path}: no port slack")
    return model


def pin_loads(path):
    """{input port: capacitance in pF} of a Liberty model's input pins."""
    loads, pin, direction = {}, None, None
    with open(path) as handle:
        for line in handle:
            found = re.match(r'\s*(pin|bus|bundle|cell)\s*\(\s*"?([^")]+)"?\s*\)', line)
            if found:
                pin = found.group(2) if found.group(1) == "pin" else None
                direction = None
                continue
            found = re.match(r"\s*direction\s*:\s*(\w+)", line)
            if found and pin:
                direction = found.group(1)
                continue
            found = re.match(r"\s*capacitance\s*:\s*([-\d.eE+]+)\s*;", line)
            if found and pin and direction == "input" and pin not in loads:
                loads[pin] = float(found.group(1))
    if not loads:
        raise Failed(f"{path}: no input pin with a capacitance")
    return loads


def loads(args):
    """Each input's budget difference beside the load that the model gives its pin."""
    signoff = signoff_slacks(signoff_rows(args.facts))
    model = model_slacks(args.model)
    capacitance = pin_loads(args.liberty)
    rows = []
    for port, load in capacitance.items():
        if (port, "setup") in signoff and (port, "setup") in model:
            hold = (model[(port, "hold")] - signoff[(port, "hold")]
                    if (port, "hold") in signoff and (port, "hold") in model else None)
            rows.append((load, model[(port, "setup")] - signoff[(port, "setup")], hold, port))
    if not rows:
        raise Failed("no input port with a pin load and a setup slack in both")
    rows.sort(key=lambda row: (-row[0], row[3]))
    label = args.label
    print(f"LOADS {label}: {len(rows)} inputs; model minus sign-off at the {args.count} largest pin loads")
    for load, setup, hold, port in rows[:args.count]:
        shown = "-" if hold is None else f"{hold:+.3f}"
        print(f"LOADS {label} {port}: {load:.4f} pF, setup {setup:+.3f} ns, hold {shown} ns")
    for low, high in ((0.0, 0.02), (0.02, 0.1), (0.1, 0.2), (0.2, None)):
        band = [row for row in rows if row[0] >= low and (high is None or row[0] < high)]
        if not band:
            continue
        name = f"{low:.2f} to {high:.2f} pF" if high is not None else f"{low:.2f} pF and more"
        worst = max(band, key=lambda row: abs(row[1]))
        print(f"LOADS {label} band {name}: {len(band)} inputs, largest setup difference {worst[1]:+.3f} ns "
              f"({worst[3]})")
    return 0


def compare(args):
    rows = signoff_rows(args.facts)
    if args.reference:
        nearest = dict(row[1].split(",", 1) for row in rows if len(row) == 2 and row[0] == "nearest")
        for clock, register in sorted(references(args.reference).items()):
            if nearest.get(clock) != register:
                print(f"FAIL budget {args.label}: the harness counts {clock} from {register}, "
                      f"sign-off from {nearest.get(clock, 'no register')}")
                return 1
            print(f"BUDGET {args.label}: {clock} counts from {register}, as in sign-off")
    signoff = signoff_slacks(rows)
    model = model_slacks(args.model)

    groups, misses, only_signoff = {}, [], []
    for key in sorted(signoff):
        if key not in model:
            only_signoff.append(key)
            continue
        port, side = key
        difference = model[key] - signoff[key]
        group = groups.setdefault((interface(port), side), {"ports": 0, "signoff": None, "model": None, "worst": 0.0})
        group["ports"] += 1
        group["signoff"] = signoff[key] if group["signoff"] is None else min(group["signoff"], signoff[key])
        group["model"] = model[key] if group["model"] is None else min(group["model"], model[key])
        if abs(difference) > abs(group["worst"]):
            group["worst"] = difference
        if abs(difference) > args.tolerance:
            misses.append((port, side, signoff[key], model[key]))

    label = args.label
    for (name, side), group in sorted(groups.items()):
        print(f"BUDGET {label} {name} {side}: {group['ports']} ports, worst slack sign-off {group['signoff']:.3f} "
              f"model {group['model']:.3f} ns, largest difference {group['worst']:+.3f} ns")
    compared = sum(group["ports"] for group in groups.values())
    print(f"BUDGET {label}: {compared} port slacks compared, {len(only_signoff)} of sign-off's without a model "
          f"path, {len(misses)} beyond {args.tolerance} ns")
    for port, side, before, after in misses[:10]:
        print(f"FAIL budget {label}: {port} {side} sign-off {before:.3f} model {after:.3f} ns")
    for port, side in only_signoff[:10]:
        print(f"FAIL budget {label}: {port} {side} has no path in the model")
    if not compared:
        print(f"FAIL budget {label}: nothing compared")
        return 1
    if misses or only_signoff:
        return 1
    print(f"PASS budget {label}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("harness")
    one.add_argument("netlist")
    one.add_argument("--top", required=True)
    one.add_argument("-o", "--output", required=True)
    one = commands.add_parser("compare")
    one.add_argument("model", help="the harness's port slacks")
    one.add_argument("facts", help="sign-off's sta.tsv of the same mode and corner")
    one.add_argument("--label", required=True)
    one.add_argument("--reference", help="the reference registers that the harness counted from")
    one.add_argument("--tolerance", type=float, default=0.05)
    one = commands.add_parser("loads")
    one.add_argument("model", help="the harness's port slacks")
    one.add_argument("facts", help="sign-off's sta.tsv of the same mode and corner")
    one.add_argument("liberty", help="the model whose input pin loads are listed")
    one.add_argument("--label", required=True)
    one.add_argument("--count", type=int, default=10)
    args = parser.parse_args()
    try:
        return {"harness": harness, "compare": compare, "loads": loads}[args.command](args)
    except (Failed, OSError, ValueError, IndexError) as error:
        print(f"FAIL budget: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
