#!/usr/bin/env python3
import argparse
import collections
import csv
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
PARTITIONS = 4


def count(path):
    """Standard cells, and logic cells as sign-off counts them (buffers and tie cells aside)."""
    kinds = collections.Counter(kind for kind, _ in INSTANCE.findall(open(path).read()) if kind != "module")
    if not kinds:
        sys.exit(f"cell_counts.py: no instances in {path}")
    cells = logic = 0
    for kind, number in kinds.items():
        if kind.startswith("RM_IHPSG13_") or kind == "hacc_partition":
            continue
        if not kind.startswith("sg13g2_"):
            sys.exit(f"cell_counts.py: unknown cell {kind} in {path}")
        cells += number
        if not kind.startswith(("sg13g2_buf_", "sg13g2_tie")):
            logic += number
    return cells, logic


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True, help="netlist of hacc_partition")
    parser.add_argument("--top", action="append", required=True, metavar="N=NETLIST",
                        help="netlist of hacc at SAD_ELEMENTS=N")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    partition_cells, partition_logic = count(args.partition)
    rows = []
    for item in args.top:
        elements, _, netlist = item.partition("=")
        top_cells, top_logic = count(netlist)
        rows.append({
            "sad_elements": int(elements),
            "partition_logic_cells": partition_logic,
            "top_logic_cells": top_logic,
            "total_logic_cells": top_logic + PARTITIONS * partition_logic,
            "partition_cells": partition_cells,
            "top_cells": top_cells,
            "total_cells": top_cells + PARTITIONS * partition_cells,
        })

    with open(args.output, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=list(rows[0]), lineterminator="\n")
        writer.writeheader()
        writer.writerows(sorted(rows, key=lambda row: row["sad_elements"]))


if __name__ == "__main__":
    main()
