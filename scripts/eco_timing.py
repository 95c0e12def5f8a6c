#!/usr/bin/env python3
"""Timing of release 1.2's top against release 1.1's, from the two sign-off runs' reports and slacks."""
import argparse
import json
import os
import re
import sys

MODES = ["func", "shift"]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]

# Endpoints of the change and the pins whose paths it touches
NEW_ENDPOINTS = [
    ("IRQ_STATUS[4]", "spare_98_sdfrbp_1_0/D"),
    ("IRQ_ENABLE[4]", "spare_26_sdfrbp_1_0/D"),
    ("irq_core", "u_regs.irq_core$_DFF_PN0_/D"),
    ("read data bit 4", "u_bridge_core.response_rdata[4]$_DFFE_PP_/D"),
    ("read data bit 0", "u_bridge_core.response_rdata[0]$_DFFE_PP_/D"),
    ("IRQ_STATUS[4] reset", "spare_98_sdfrbp_1_0/RESET_B"),
    ("IRQ_ENABLE[4] reset", "spare_26_sdfrbp_1_0/RESET_B"),
]


def fail(message):
    sys.exit(f"FAIL eco timing: {message}")


def figures(run):
    path = os.path.join(run, "report.json")
    if not os.path.isfile(path):
        fail(f"missing {path}")
    return json.load(open(path))["figures"]


def slacks(run, mode, corner):
    """Rows of the sign-off's slack table: (side, check, slack, endpoint, startpoint)."""
    path = os.path.join(run, "timing", mode, corner, "sta.tsv")
    if not os.path.isfile(path):
        fail(f"missing {path}")
    rows = []
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            fail(f"unparsed slack line in {path}: {line.strip()}")
        rows.append((fields[1], fields[2], float(fields[4]), fields[5], fields[6]))
    if not rows:
        fail(f"no slack in {path}")
    return rows


def worst(rows, side, test):
    found = [row[2] for row in rows if row[0] == side and test(row)]
    return min(found) if found else None


def net_load_pf(run, corner, net):
    path = os.path.join(run, "parasitics", f"{corner}.spef")
    if not os.path.isfile(path):
        fail(f"missing {path}")
    scale = None
    index = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
            elif index is None and line.rstrip().endswith(" " + net) and line.startswith("*"):
                index = line.split()[0]
            elif index is not None and line.startswith("*D_NET " + index + " "):
                return float(line.split()[2]) * scale
    fail(f"no net {net} in {path}")


def text(value):
    return "-" if value is None else f"{value:+.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="sign-off folder of release 1.1's top")
    parser.add_argument("--eco", required=True, help="sign-off folder of release 1.2's top")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base_figures = figures(args.base)
    eco_figures = figures(args.eco)
    lines = ["worst slack by mode and corner (ns)      1.1      1.2   change"]
    for mode in MODES:
        for corner in CORNERS:
            for side in ("setup", "hold"):
                key = f"{side}_slack_{mode}_{corner}_ns"
                if key not in base_figures or key not in eco_figures:
                    fail(f"no figure {key}")
                before, after = base_figures[key], eco_figures[key]
                lines.append(f"  {side:5s} {mode:5s} {corner:18s} {before:+8.3f} {after:+8.3f} {after - before:+8.3f}")

    lines += ["", "rst_n recovery and removal, func (ns)   1.1      1.2"]
    for corner in CORNERS:
        base_rows = slacks(args.base, "func", corner)
        eco_rows = slacks(args.eco, "func", corner)
        for side, check in (("max", "recovery"), ("min", "removal")):
            test = lambda row: row[1] == check and row[4] == "rst_n"
            lines.append(f"  {check:8s} {corner:18s}        {text(worst(base_rows, side, test))}   {text(worst(eco_rows, side, test))}")

    lines += ["", "paths of the change, func: setup / hold at each corner (ns), release 1.2"]
    for corner in CORNERS:
        rows = slacks(args.eco, "func", corner)
        for label, pin in NEW_ENDPOINTS:
            setup = worst(rows, "max", lambda row: row[3] == pin)
            hold = worst(rows, "min", lambda row: row[3] == pin)
            if setup is None or hold is None:
                fail(f"no timed path to {pin} at {corner}")
            lines.append(f"  {label:20s} {corner:18s} {text(setup)} / {text(hold)}")

    lines += ["", "scan_in[9], shift: setup / hold (ns) and pin load (pF)   1.1              1.2"]
    for corner in CORNERS:
        cells = []
        for run in (args.base, args.eco):
            rows = slacks(run, "shift", corner)
            test = lambda row: row[4] == "scan_in[9]"
            setup, hold = worst(rows, "max", test), worst(rows, "min", test)
            if setup is None or hold is None:
                fail(f"no path from scan_in[9] at {corner} in {run}")
            cells.append(f"{text(setup)} / {text(hold)}, {net_load_pf(run, corner, 'scan_in[9]'):.4f}")
        lines.append(f"  {corner:18s} {cells[0]:24s} {cells[1]}")

    open(args.out, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
