#!/usr/bin/env python3
"""Copy of a level's sign-off netlist and parasitics at one corner with one spare clock gate's SCE moved
from the scan enable to the gate's own enable net, which its tielo drives."""

import argparse
import pathlib
import re
import sys


def tie_netlist(text, gate):
    head = re.search(rf"^\s*sg13g2_slgcp_\d+\s+{re.escape(gate)}\s*\((.*?)\);", text, re.M | re.S)
    if not head:
        sys.exit(f"no spare clock gate {gate} in the netlist")
    pins = head.group(1)
    sce = re.search(r"\.SCE\(([^)]*)\)", pins)
    enable = re.search(r"\.GATE\(([^)]*)\)", pins)
    if not sce or not enable:
        sys.exit(f"{gate} has no SCE or GATE connection")
    tied = pins.replace(sce.group(0), f".SCE({enable.group(1)})")
    start, end = head.span(1)
    return text[:start] + tied + text[end:], sce.group(1).strip(), enable.group(1).strip()


def tie_spef(lines, gate, scan_net, enable_net):
    """The SCE pin and its ground cap leave the scan enable's net, and join the enable's with a 1 ohm
    resistor from GATE, so that both nets stay fully annotated."""
    names = {}
    for line in lines:
        match = re.match(r"^(\*\d+)\s+(\S+)$", line)
        if match:
            names[match.group(2).replace("\\", "")] = match.group(1)
        elif line.startswith(("*PORTS", "*D_NET")):
            break
    for name in (gate, scan_net, enable_net):
        if name not in names:
            sys.exit(f"{name} is not in the parasitics' name map")
    pin = f"{names[gate]}:SCE"
    out = []
    net = section = None
    moved = []
    counts = {}
    for line in lines:
        words = line.split()
        if words[:1] == ["*D_NET"]:
            net, section = words[1], None
        elif words[:1] and words[0] in ("*CONN", "*CAP", "*RES", "*END"):
            if net == names[enable_net] and section == "*CONN":
                out.append(f"*I {pin} I *D sg13g2_slgcp_1\n")
            elif net == names[enable_net] and section == "*CAP":
                out.append(f"{counts.get('*CAP', 0) + 1} {pin} 6.7e-05\n")
            elif net == names[enable_net] and section == "*RES":
                out.append(f"{counts.get('*RES', 0) + 1} {names[gate]}:GATE {pin} 1.0\n")
            section = words[0]
            counts[section] = 0
        elif section in ("*CAP", "*RES") and words:
            counts[section] += 1
        if net == names[scan_net] and pin in words[1:]:
            moved.append(line)
            continue
        out.append(line)
    if not moved:
        sys.exit(f"{pin} is not on {scan_net} in the parasitics")
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", help="the level's sign-off folder, holding layout/ and parasitics/")
    parser.add_argument("--gate", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("-o", "--out", required=True, help="folder for the copy")
    args = parser.parse_args()

    source = pathlib.Path(args.level)
    netlist, scan_net, enable_net = tie_netlist((source / "layout/final.v").read_text(), args.gate)
    lines = (source / f"parasitics/{args.corner}.spef").read_text().splitlines(keepends=True)
    spef = tie_spef(lines, args.gate, scan_net, enable_net)

    out = pathlib.Path(args.out)
    (out / "layout").mkdir(parents=True, exist_ok=True)
    (out / "parasitics").mkdir(parents=True, exist_ok=True)
    (out / "layout/final.v").write_text(netlist)
    (out / f"parasitics/{args.corner}.spef").write_text("".join(spef))
    print(f"{out}: {args.gate}/SCE moved from {scan_net} to {enable_net}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
