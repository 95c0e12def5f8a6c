#!/usr/bin/env python3
"""Compares one macro's abstract in two LEF files: outline and pins must be equal, every other difference
is listed."""

import argparse
import re
import sys

OUTLINE = ("FOREIGN", "CLASS", "SIZE", "ORIGIN", "SYMMETRY", "SITE")
PIN_KEYS = ("DIRECTION", "USE", "SHAPE")


def read_macro(path, macro):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"FAIL lef compare: {error}")
    body = re.search(rf"^\s*MACRO {re.escape(macro)}\s*$(.*?)^\s*END {re.escape(macro)}\s*$", text, re.M | re.S)
    if not body:
        sys.exit(f"FAIL lef compare: no MACRO {macro} in {path}")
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
        sys.exit(f"FAIL lef compare: MACRO {macro} of {path} has no pins or no SIZE")
    return outline, pins, obstructions, other


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--report")
    args = parser.parse_args()

    outline_a, pins_a, obs_a, other_a = read_macro(args.before, args.macro)
    outline_b, pins_b, obs_b, other_b = read_macro(args.after, args.macro)
    lines, failed = [], False

    # OUTLINE
    if outline_a == outline_b:
        lines.append(f"SAME outline: {', '.join(f'{key} {value}' for key, value in sorted(outline_a.items()))}")
    else:
        failed = True
        for key in sorted(set(outline_a) | set(outline_b)):
            if outline_a.get(key) != outline_b.get(key):
                lines.append(f"FAIL outline {key}: {outline_a.get(key)} before, {outline_b.get(key)} after")

    # PINS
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

    # OTHER DIFFERENCES
    for name in sorted(set(pins_a) & set(pins_b)):
        before, after = pins_a[name]["antenna"], pins_b[name]["antenna"]
        if before != after:
            lines.append(f"DIFFERENCE pin {name} antenna, before: {'; '.join(sorted(set(before) - set(after)))}")
            lines.append(f"DIFFERENCE pin {name} antenna, after: {'; '.join(sorted(set(after) - set(before)))}")
    for layer in sorted(set(obs_a) | set(obs_b), key=lambda name: (name not in obs_a, name)):
        before, after = obs_a.get(layer, set()), obs_b.get(layer, set())
        if before != after:
            lines.append(f"DIFFERENCE obstruction {layer}: {len(before - after)} shapes only before, "
                         f"{len(after - before)} only after, of {len(before)} and {len(after)}")
    if other_a != other_b:
        for line in sorted(set(other_a) ^ set(other_b)):
            lines.append(f"DIFFERENCE {'before' if line in other_a else 'after'} {line}")
    differences = len({line.split(",")[0] for line in lines if line.startswith("DIFFERENCE")})
    lines.append(f"{'FAIL' if failed else 'PASS'} lef compare {args.macro}: outline and pins "
                 f"{'differ' if failed else 'equal'}, {differences} other differences")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as report:
            report.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
