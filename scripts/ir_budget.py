#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import math
import re
import sys

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def fail(message):
    sys.exit(f"FAIL ir budget: {message}")


def log_figure(path, label):
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error))
    match = re.search(rf"^{label}\s*:\s*([-+0-9.eE]+)\s*V\s*$", text, re.M)
    if not match:
        fail(f"no '{label}' line in {path}")
    return float(match.group(1))


def voltages(path):
    """Rows of a solver voltage file: instance, terminal, x and y in um, voltage."""
    try:
        stream = open(path, newline="")
    except OSError as error:
        fail(str(error))
    rows = []
    with stream:
        reader = csv.reader(stream)
        if next(reader, None) != HEADER:
            fail(f"{path} does not start with {','.join(HEADER)}")
        for number, row in enumerate(reader, start=2):
            try:
                if len(row) != 6:
                    raise ValueError
                numbers = [float(value) for value in row[3:]]
                if not all(math.isfinite(value) for value in numbers):
                    raise ValueError
                rows.append((row[0], row[1], *numbers))
            except ValueError:
                fail(f"unparsed line {number} of {path}: {','.join(row)[:100]}")
    if not rows:
        fail(f"no voltages in {path}")
    return rows


def rail(folder, net, supply):
    """Each row's drop from its ideal rail, and the worst row, checked against the solver's log."""
    ideal = supply if net == "VDD" else 0.0
    rows = [(name, terminal, x, y, abs(ideal - volts)) for name, terminal, x, y, volts in
            voltages(f"{folder}/{net}.voltage.csv")]
    worst = max(rows, key=lambda row: row[4])
    logged = log_figure(f"{folder}/{net}.log", "Worstcase IR drop")
    if abs(worst[4] - logged) > 0.01 * logged + 1e-5:
        fail(f"{net} worst drop {worst[4] * 1e3:.3f} mV in {folder} differs from its log's {logged * 1e3:.3f} mV")
    return rows, worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="ir folder of the top's sign-off run")
    parser.add_argument("--partition", required=True, help="ir folder of the partition's sign-off run")
    parser.add_argument("--instances", default="u_partition*", help="the partition's instances in the top")
    parser.add_argument("--count", type=int, default=4, help="how many instances there must be")
    parser.add_argument("--scale", type=float, default=1.25, help="load over the full-load workload")
    parser.add_argument("--limit", type=float, default=2.0, help="per cent of the supply")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()

    supply = log_figure(f"{args.top}/VDD.log", "Supply voltage")
    if supply <= 0:
        fail(f"supply of {supply} V in {args.top}/VDD.log")
    failed = False
    for net in args.nets:
        top_rows, top_worst = rail(args.top, net, supply)
        _, part_worst = rail(args.partition, net, supply)

        pins = [row for row in top_rows if fnmatch.fnmatchcase(row[0], args.instances) and row[1] == net]
        if len(pins) != args.count:
            fail(f"{len(pins)} rows of {net} for {args.instances} in {args.top}, not {args.count}")
        at_pins = max(pins, key=lambda row: row[4])
        total = args.scale * (at_pins[4] + part_worst[4])
        percent = 100 * total / supply
        verdict = "PASS" if percent <= args.limit else "FAIL"
        failed |= verdict == "FAIL"

        for name, _, x, y, drop in sorted(pins):
            print(f"IR {net} top at {name} pins ({x:.2f}, {y:.2f}): {drop * 1e3:.3f} mV {100 * drop / supply:.4f}%")
        print(f"IR {net} top worst anywhere: {top_worst[4] * 1e3:.3f} mV {100 * top_worst[4] / supply:.4f}% "
              f"at {top_worst[0]} ({top_worst[2]:.2f}, {top_worst[3]:.2f})")
        print(f"IR {net} partition worst: {part_worst[4] * 1e3:.3f} mV {100 * part_worst[4] / supply:.4f}% "
              f"at {part_worst[0]} ({part_worst[2]:.2f}, {part_worst[3]:.2f}) in the partition")
        print(f"{verdict} ir budget {net}: {args.scale} x ({at_pins[4] * 1e3:.3f} mV at {at_pins[0]} pins + "
              f"{part_worst[4] * 1e3:.3f} mV inside) = {total * 1e3:.3f} mV = {percent:.3f}% of {supply:g} V "
              f"(at most {args.limit:g}%)")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
