#!/usr/bin/env python3
"""Flip-flop power by register, from the cell table that power_breakdown.tcl writes (POWER_CELLS_TSV).

A register is a flop's name without its bit indices and synthesis suffix. For each level it lists the
registers with the most power in the chosen window, with their full-load and idle power, as an RST
table. A partition level is the mean of its instances."""
import argparse
import collections
import csv
import re
import sys


def register(name):
    name = name.split('$')[0]
    return re.sub(r'\[\d+\]', '[]', name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('cells', help='cell table from power_breakdown.tcl')
    parser.add_argument('--rows', type=int, default=12, help='registers listed for each level')
    parser.add_argument('--order', default='idle', choices=['idle', 'full_load'], help='window to order by')
    args = parser.parse_args()

    power = collections.defaultdict(lambda: collections.defaultdict(float))
    bits = collections.Counter()
    instances = collections.defaultdict(set)
    rows = 0
    with open(args.cells) as handle:
        reader = csv.DictReader(handle, delimiter='\t')
        missing = {'window', 'instance', 'master', 'level', 'class', 'total_mw'} - set(reader.fieldnames or [])
        if missing:
            sys.exit(f'FAIL power registers: {args.cells} lacks columns {sorted(missing)}')
        for row in reader:
            rows += 1
            if row['class'] != 'flip-flop':
                continue
            level = 'partition' if row['level'].startswith('u_partition') else row['level']
            name = row['instance']
            if level == 'partition':
                instances[level].add(row['level'])
                name = name.split('/', 1)[1]
            key = (level, register(name))
            power[key][row['window']] += float(row['total_mw'])
            if row['window'] == 'idle':
                bits[key] += 1
    if not rows or not power:
        sys.exit(f'FAIL power registers: no flip-flops in {args.cells}')

    for level in sorted({key[0] for key in power}):
        share = len(instances[level]) or 1
        keys = [key for key in power if key[0] == level]
        keys.sort(key=lambda key: -power[key][args.order])
        print(f'{level} (flip-flops, {"mean of the instances" if share > 1 else "own cells"})')
        print()
        width = max(len(key[1]) for key in keys[:args.rows]) + 4
        rule = f'{"=" * width}  ====  ==============  ========='
        print(rule)
        print(f'{"Register":{width}s}  Bits  Full load (mW)  Idle (mW)')
        print(rule)
        for key in keys[:args.rows]:
            print(f'{"``" + key[1] + "``":{width}s}  {bits[key] // share:4d}  '
                  f'{power[key]["full_load"] / share:14.3f}  {power[key]["idle"] / share:9.3f}')
        total_full = sum(power[key]['full_load'] for key in keys) / share
        total_idle = sum(power[key]['idle'] for key in keys) / share
        print(f'{"all " + str(sum(bits[key] for key in keys) // share) + " flops":{width}s}  {"":4s}  {total_full:14.3f}  {total_idle:9.3f}')
        print(rule)
        print()


if __name__ == '__main__':
    main()
