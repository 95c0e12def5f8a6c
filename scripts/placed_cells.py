#!/usr/bin/env python3
import argparse
import collections
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from spare_use import net_pins, spare_gates, used_spares  # noqa: E402

PARTITIONS = 4

# CLASSES
# Standard cells are told apart by the names that synthesis and the layout flow give them, macros and
# physical-only cells by their masters. The first rule that matches decides.
STANDARD = ["logic", "repair", "clock", "hold", "port", "antenna", "tie", "spare", "used", "gate", "gate_used"]
LABELS = {
    "logic": "logic",
    "repair": "repair buffers and inverters",
    "clock": "clock tree buffers and inverters",
    "hold": "hold buffers",
    "port": "port buffers",
    "antenna": "antenna diodes",
    "tie": "tie cells",
    "spare": "spare cells left",
    "used": "spare cells in use",
    "gate": "spare clock gates",
    "gate_used": "spare clock gates in use",
    "fill": "fill cells",
    "decap": "decap cells",
    "tap": "tap and endcap cells",
    "macro": "macros",
}
CELL = r"sg13g2_\w+"
BUFFER = r"sg13g2_(buf|inv|dlygate4sd[123])_\w+"
RULES = [
    ("fill", r".*", r"sg13g2_fill_\d+"),
    ("decap", r".*", r"sg13g2_decap_\d+"),
    ("tap", r".*", r"\w*(tap|endcap)\w*"),
    ("macro", r".*", r"RM_IHPSG13_1P_\w+|hacc_partition"),
    ("gate", r"spare_gate_\d+", r"sg13g2_slgcp_1"),
    ("gate", r"spare_gate_\d+_tie(lo|hi)", r"sg13g2_tie(lo|hi)"),
    ("spare", r"spare_\d+_\w+_\d+", r"sg13g2_(tielo|tiehi|nand2_2|nor2_2|inv_2|mux2_2|a21oi_1|o21ai_1|xor2_1|buf_4|sdfrbp_1)"),
    ("antenna", r"ANTENNA_\d+|partition_diode_\d+", r"sg13g2_antennanp"),
    ("tie", r".*", r"sg13g2_tie(hi|lo)"),
    ("clock", r"clkbuf_\w+|u_partition\d+_clock_delay\d*", r"sg13g2_(buf|inv)_\w+"),
    ("hold", r"hold\d+", BUFFER),
    ("port", r"(input|output|port_buffer)\d+|scan_(in|out)_buffer_\d+", BUFFER),
    ("repair", r"(rebuffer|max_cap|load_slew|fanout|split|wire|max_length)\d+", BUFFER),
    ("logic", r"_\d+_|remap\d+|scan_out_gate_\d+|u_\w+\..+", CELL),
]
RULES = [(kind, re.compile(name), re.compile(master)) for kind, name, master in RULES]


def classify(name, master):
    for kind, name_rule, master_rule in RULES:
        if name_rule.fullmatch(name) and master_rule.fullmatch(master):
            return kind
    return None


def components(path):
    """Name, master and placement status of each component of a DEF, and the DEF's text."""
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"FAIL placed cells: {error}")
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit(f"FAIL placed cells: no COMPONENTS section in {path}")
    declared = int(section.group(1))
    found = []
    for entry in section.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            sys.exit(f"FAIL placed cells: unparsed component in {path}: {' '.join(words)[:120]}")
        status = next((word for word in words if word in ("PLACED", "FIXED", "COVER", "UNPLACED")), None)
        found.append((words[1].replace("\\", ""), words[2], status))
    if len(found) != declared:
        sys.exit(f"FAIL placed cells: {path} declares {declared} components and holds {len(found)}")
    return found, text


def count(path):
    counts = collections.Counter()
    unknown = []
    found, text = components(path)
    for name, master, status in found:
        if status not in ("PLACED", "FIXED", "COVER"):
            unknown.append(f"{name} ({master}) is not placed")
            continue
        kind = classify(name, master)
        if kind is None:
            unknown.append(f"{name} ({master})")
        else:
            counts[kind] += 1
    if unknown:
        for item in unknown[:20]:
            print(f"FAIL placed cells: {path}: no class for {item}")
        sys.exit(f"FAIL placed cells: {len(unknown)} instances of {path} have no class")

    # Spare cells that a change connected, and spare clock gates with GATE on their tiehi
    masters = {name: master for name, master, _ in found}
    try:
        pins_of = net_pins(text)
    except ValueError as error:
        sys.exit(f"FAIL placed cells: {path}: {error}")
    used = used_spares(masters, pins_of)
    gates, faults = spare_gates(masters, pins_of)
    if faults:
        for fault in faults[:20]:
            print(f"FAIL placed cells: {path}: {fault}")
        sys.exit(f"FAIL placed cells: {len(faults)} faults of spare clock gates in {path}")
    for name, master, _ in found:
        if name in used and classify(name, master) == "spare":
            counts["spare"] -= 1
            counts["used"] += 1
    in_use = sum(gates.values())
    counts["gate"] -= 3 * in_use
    counts["gate_used"] += 3 * in_use
    counts["gates"] = len(gates)
    counts["gates_used"] = in_use
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True, help="final DEF of hacc_partition")
    parser.add_argument("--top", required=True, help="final DEF of hacc")
    parser.add_argument("--rst", help="table to write")
    args = parser.parse_args()

    partition = count(args.partition)
    top = count(args.top)
    for level, counts in (("hacc_partition", partition), ("hacc", top)):
        print(f"spares of {level}: {counts['used']:,} in use, {counts['spare']:,} left; "
              f"{counts['gates']} spare clock gates, {counts['gates_used']} in use")
    total = collections.Counter({kind: top[kind] + PARTITIONS * partition[kind] for kind in LABELS})

    rows = [(LABELS[kind], partition[kind], top[kind], total[kind]) for kind in STANDARD]
    standard = [sum(level[kind] for kind in STANDARD) for level in (partition, top, total)]
    rows.append(("placed standard cells", *standard))
    rows += [(LABELS[kind], partition[kind], top[kind], total[kind]) for kind in ("fill", "decap", "tap", "macro")]

    header = ("class", "hacc_partition", "hacc", f"hacc + {PARTITIONS} x hacc_partition")
    cells = [[row[0]] + [f"{number:,}" for number in row[1:]] for row in rows]
    widths = [max(len(row[column]) for row in cells + [list(header)]) for column in range(4)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)), rule]
    for row in cells:
        lines.append("  ".join(row[0].ljust(widths[0]) if column == 0 else row[column].rjust(widths[column])
                               for column in range(4)))
    lines.append(rule)
    table = "\n".join(lines) + "\n"
    print(table, end="")
    if args.rst:
        with open(args.rst, "w") as stream:
            stream.write(table)
    gates = top["gates"] + PARTITIONS * partition["gates"]
    gates_used = top["gates_used"] + PARTITIONS * partition["gates_used"]
    print(f"PASS placed cells: {standard[2]:,} placed standard cells in all, every instance classified, "
          f"{total['used']:,} spare cells in use, {gates} spare clock gates with {gates_used} in use")


if __name__ == "__main__":
    main()
