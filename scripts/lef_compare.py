#!/usr/bin/env python3
"""Compares one macro's abstract with an earlier release's: outline and pins must be equal, and every
other difference is listed. The earlier abstract is a LEF, or a table that the table command wrote from
one."""

import argparse
import hashlib
import re
import sys

OUTLINE = ("FOREIGN", "CLASS", "SIZE", "ORIGIN", "SYMMETRY", "SITE")
PIN_KEYS = ("DIRECTION", "USE", "SHAPE")
TABLE_TITLE = "# lef compare table"


class Failed(Exception):
    pass


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        raise Failed(str(error))


# LEF
def read_lef(path, macro):
    text = read_text(path)
    body = re.search(rf"^\s*MACRO {re.escape(macro)}\s*$(.*?)^\s*END {re.escape(macro)}\s*$", text, re.M | re.S)
    if not body:
        raise Failed(f"no MACRO {macro} in {path}")
    outline, pins, obstructions, other = {}, {}, {}, []
    pin = layer = None
    section = "macro"
    for number, line in enumerate(body.group(1).splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if section == "macro" and words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"ports": [], "antenna": []}
            section = "pin"
        elif section == "pin" and words[0] == "END" and words[1:] == [pin]:
            section = "macro"
        elif section == "pin" and words[0] in PIN_KEYS:
            pins[pin][words[0]] = " ".join(words[1:])
        elif section == "pin" and words[0].startswith("ANTENNA"):
            pins[pin]["antenna"].append(" ".join(words))
        elif section == "pin" and words[0] == "LAYER":
            layer = words[1]
        elif section == "pin" and words[0] in ("RECT", "POLYGON"):
            pins[pin]["ports"].append(f"{layer} {' '.join(words)}")
        elif section == "pin" and words[0] in ("PORT", "END"):
            continue
        elif section == "macro" and words[0] == "OBS":
            section = "obs"
        elif section == "obs" and words[0] == "END":
            section = "macro"
        elif section == "obs" and words[0] == "LAYER":
            layer = words[1]
            obstructions.setdefault(layer, set())
        elif section == "obs" and words[0] in ("RECT", "POLYGON"):
            obstructions[layer].add(" ".join(words))
        elif section == "macro" and words[0] in OUTLINE:
            outline[words[0]] = " ".join(words[1:])
        else:
            other.append(f"{section} line {number}: {' '.join(words)}")
    if not pins or "SIZE" not in outline:
        raise Failed(f"MACRO {macro} of {path} has no pins or no SIZE")
    return outline, pins, obstructions, other


# TABLE
# One tab-separated row an item: the macro, each outline key, each pin with its direction, use, shape,
# port shapes and antenna lines (the last two in LEF order, joined by " | "), each obstruction shape and
# each line that fits none of those. An empty field is "-".
PIN_COLUMNS = PIN_KEYS + ("ports", "antenna")


def pin_field(pin, column):
    value = " | ".join(pin[column]) if column in ("ports", "antenna") else pin.get(column)
    return value or "-"


def write_table(lef, macro, source, output):
    outline, pins, obstructions, other = read_lef(lef, macro)
    digest = hashlib.sha256(open(lef, "rb").read()).hexdigest()
    rows = [TABLE_TITLE, "# written by scripts/lef_compare.py table; do not edit",
            f"# source {source}", f"# source sha256 {digest}",
            "# pin name " + " ".join(column.lower() for column in PIN_COLUMNS), f"macro\t{macro}"]
    rows += [f"outline\t{key}\t{value}" for key, value in outline.items()]
    rows += ["\t".join(["pin", name] + [pin_field(pin, column) for column in PIN_COLUMNS])
             for name, pin in pins.items()]
    for layer, shapes in obstructions.items():
        rows += [f"obs\t{layer}\t{shape}" for shape in sorted(shapes)]
    rows += [f"other\t{line}" for line in other]
    with open(output, "w") as handle:
        handle.write("\n".join(rows) + "\n")
    print(f"lef compare table {output}: MACRO {macro}, {len(pins)} pins, "
          f"{sum(len(shapes) for shapes in obstructions.values())} obstruction shapes")


def read_table(path, macro):
    lines = read_text(path).splitlines()
    if not lines or lines[0] != TABLE_TITLE:
        raise Failed(f"{path} is not a lef compare table")
    outline, pins, obstructions, other = {}, {}, {}, []
    named = None
    for number, line in enumerate(lines, 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] == "macro" and len(fields) == 2:
            named = fields[1]
        elif fields[0] == "outline" and len(fields) == 3 and fields[1] in OUTLINE:
            outline[fields[1]] = fields[2]
        elif fields[0] == "pin" and len(fields) == 2 + len(PIN_COLUMNS) and fields[1] not in pins:
            values = dict(zip(PIN_COLUMNS, fields[2:]))
            pin = {key: values[key] for key in PIN_KEYS if values[key] != "-"}
            for column in ("ports", "antenna"):
                pin[column] = [] if values[column] == "-" else values[column].split(" | ")
            pins[fields[1]] = pin
        elif fields[0] == "obs" and len(fields) == 3:
            obstructions.setdefault(fields[1], set()).add(fields[2])
        elif fields[0] == "other" and len(fields) == 2:
            other.append(fields[1])
        else:
            raise Failed(f"{path} line {number} is not a table row: {line[:80]}")
    if named != macro:
        raise Failed(f"{path} is a table of MACRO {named}, not {macro}")
    if not pins or "SIZE" not in outline:
        raise Failed(f"the table {path} has no pins or no SIZE")
    return outline, pins, obstructions, other


def read_abstract(path, macro):
    with open(path) as handle:
        first = handle.readline().rstrip("\n")
    return read_table(path, macro) if first == TABLE_TITLE else read_lef(path, macro)


# COMPARISON
def compare(before, after, macro):
    outline_a, pins_a, obs_a, other_a = before
    outline_b, pins_b, obs_b, other_b = after
    lines, failed = [], False

    if outline_a == outline_b:
        lines.append(f"SAME outline: {', '.join(f'{key} {value}' for key, value in sorted(outline_a.items()))}")
    else:
        failed = True
        for key in sorted(set(outline_a) | set(outline_b)):
            if outline_a.get(key) != outline_b.get(key):
                lines.append(f"FAIL outline {key}: {outline_a.get(key)} before, {outline_b.get(key)} after")

    changed_pins = []
    for name in sorted(set(pins_a) | set(pins_b)):
        a, b = pins_a.get(name), pins_b.get(name)
        if a is None or b is None:
            changed_pins.append(f"FAIL pin {name}: {'only after' if a is None else 'only before'}")
            continue
        for key in PIN_KEYS:
            if a.get(key) != b.get(key):
                changed_pins.append(f"FAIL pin {name} {key}: {a.get(key)} before, {b.get(key)} after")
        if sorted(a["ports"]) != sorted(b["ports"]):
            changed_pins.append(f"FAIL pin {name}: shapes {sorted(a['ports'])[:2]} before, {sorted(b['ports'])[:2]} after")
    if changed_pins:
        failed = True
        lines += changed_pins
    else:
        lines.append(f"SAME pins: {len(pins_a)} pins with their directions, uses and shapes")

    antenna = 0
    for name in sorted(set(pins_a) & set(pins_b)):
        a, b = pins_a[name]["antenna"], pins_b[name]["antenna"]
        if a != b:
            antenna += 1
            lines.append(f"DIFFERENCE pin {name} antenna, before: {'; '.join(sorted(set(a) - set(b)))}")
            lines.append(f"DIFFERENCE pin {name} antenna, after: {'; '.join(sorted(set(b) - set(a)))}")
    layers = 0
    for layer in sorted(set(obs_a) | set(obs_b), key=lambda name: (name not in obs_a, name)):
        a, b = obs_a.get(layer, set()), obs_b.get(layer, set())
        if a != b:
            layers += 1
            lines.append(f"DIFFERENCE obstruction {layer}: {len(a - b)} shapes only before, "
                         f"{len(b - a)} only after, of {len(a)} and {len(b)}")
    others = sorted(set(other_a) ^ set(other_b))
    for line in others:
        lines.append(f"DIFFERENCE {'before' if line in other_a else 'after'} {line}")
    lines.append(f"{'FAIL' if failed else 'PASS'} lef compare {macro}: outline and pins "
                 f"{'differ' if failed else 'equal'}; antenna data differs at {antenna} pins, "
                 f"obstructions on {layers} layers, {len(others)} other lines")
    return lines, failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    table = commands.add_parser("table", help="write the table of one macro's abstract")
    table.add_argument("lef")
    table.add_argument("--macro", required=True)
    table.add_argument("--source", required=True, help="where the LEF came from, for the table's header")
    table.add_argument("-o", "--output", required=True)
    check = commands.add_parser("compare", help="compare an abstract with an earlier one")
    check.add_argument("before", help="the earlier LEF or its table")
    check.add_argument("after")
    check.add_argument("--macro", required=True)
    check.add_argument("--report", help="file for every line; the listing gets only failures and the result")
    args = parser.parse_args()

    try:
        if args.command == "table":
            write_table(args.lef, args.macro, args.source, args.output)
            return 0
        lines, failed = compare(read_abstract(args.before, args.macro), read_lef(args.after, args.macro), args.macro)
    except (Failed, OSError) as error:
        print(f"FAIL lef compare {args.macro}: {error}")
        return 1

    text = "\n".join(lines) + "\n"
    if args.report:
        with open(args.report, "w") as report:
            report.write(text)
        print("\n".join(line for line in lines if not line.startswith(("DIFFERENCE", "SAME"))))
    else:
        print(text, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
