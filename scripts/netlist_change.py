#!/usr/bin/env python3
"""Gate-level difference between two synthesized netlists of one level: registers, cells by master."""
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+|hacc_partition)\s+(\\\S+|\w+)\s*\(", re.M)


def cells(path):
    text = open(path).read()
    found = {}
    for match in INSTANCE.finditer(text):
        found[match.group(2).lstrip("\\")] = match.group(1)
    if not found:
        sys.exit(f"no cells in {path}")
    return found


def is_register(master):
    return re.match(r"sg13g2_s?dfr", master) is not None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base = cells(args.base)
    changed = cells(args.changed)
    base_registers = {name for name, master in base.items() if is_register(master)}
    changed_registers = {name for name, master in changed.items() if is_register(master)}
    base_count = collections.Counter(base.values())
    changed_count = collections.Counter(changed.values())

    lines = [f"base     {args.base}: {len(base)} cells, {len(base_registers)} registers",
             f"changed  {args.changed}: {len(changed)} cells, {len(changed_registers)} registers",
             "", "registers added:"]
    lines += [f"  {name} {changed[name]}" for name in sorted(changed_registers - base_registers)] or ["  none"]
    lines += ["registers removed:"]
    lines += [f"  {name} {base[name]}" for name in sorted(base_registers - changed_registers)] or ["  none"]
    lines += ["", "cells by master (base -> changed):"]
    for master in sorted(set(base_count) | set(changed_count)):
        if base_count[master] != changed_count[master]:
            lines.append(f"  {master:24s} {base_count[master]:6d} -> {changed_count[master]:6d}")
    open(args.out, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
