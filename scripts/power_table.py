"""Power breakdown table (reStructuredText) from the TSV of scripts/power_breakdown.tcl."""
import argparse
import collections
import csv
import sys

CLASS_ORDER = ["clock tree", "clock gate", "flip-flop", "combinational", "spare", "tie", "decap", "filler"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tsv")
    args = parser.parse_args()

    power = collections.defaultdict(float)
    cells = {}
    levels = set()
    windows = []
    with open(args.tsv) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"FAIL power table: no rows in {args.tsv}")
    for row in rows:
        window, level, kind = row["window"], row["level"], row["class"]
        if window not in windows:
            windows.append(window)
        levels.add(level)
        power[window, level, kind] += float(row["total_mw"])
        cells[level, kind] = int(row["cells"])
    for needed in ("full_load", "idle"):
        if needed not in windows:
            sys.exit(f"FAIL power table: no {needed} window")

    partitions = sorted(level for level in levels if level.startswith("u_partition"))
    tops = sorted(levels - set(partitions))
    if len(tops) != 1:
        sys.exit(f"FAIL power table: top level not found among {sorted(levels)}")
    top = tops[0]

    def value(window, level_set, kind):
        return sum(power[window, level, kind] for level in level_set) / len(level_set)

    def count(level_set, kind):
        return round(sum(cells.get((level, kind), 0) for level in level_set) / len(level_set))

    header = ["Class", "Cells", "Full load (mW)", "Idle (mW)", "Matching (mW)"]
    for title, level_set in ((f"Top ({top})", [top]), ("Partition (mean of the four instances)", partitions)):
        if not level_set:
            continue
        kinds = [kind for kind in CLASS_ORDER if any((level, kind) in cells for level in level_set)]
        kinds += sorted({kind for level, kind in cells if level in level_set and kind not in CLASS_ORDER})
        table = []
        sums = collections.defaultdict(float)
        for kind in kinds:
            line = [kind, str(count(level_set, kind))]
            for window in ("full_load", "idle", "matching"):
                figure = value(window, level_set, kind)
                line.append(f"{figure:.3f}")
                key = "SRAM" if kind.startswith("SRAM") else "cells"
                sums[window, key] += figure
            table.append(line)
        for key, label in (("cells", "standard cells"), ("SRAM", "SRAMs")):
            table.append([f"**{label}**", ""] + [f"{sums[window, key]:.3f}" for window in ("full_load", "idle", "matching")])
        table.append(["**level total**", ""] + [f"{sums[window, 'cells'] + sums[window, 'SRAM']:.3f}"
                                                 for window in ("full_load", "idle", "matching")])
        print(title)
        print("-" * len(title))
        print()
        widths = [max(len(row[i]) for row in table + [header]) for i in range(len(header))]
        rule = "  ".join("=" * width for width in widths)
        print(rule)
        print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
        print(rule)
        for row in table:
            print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
        print(rule)
        print()


if __name__ == "__main__":
    main()
