#!/usr/bin/env python3
"""Copy of a hardened level's GDS for the merge of the level above it.

The merge reads the kit's cell GDS and then this file into one layout, and a cell that both define
would get its shapes twice. Here every cell that the library files define is left empty, so that the
merge takes it from the library alone.
"""
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True, help="the level's GDS")
    parser.add_argument("--library", nargs="+", required=True, help="GDS files that the merge also reads")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    library = set()
    for path in args.library:
        layout = db.Layout()
        layout.read(path)
        library.update(cell.name for cell in layout.each_cell())

    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if len(tops) != 1 or tops[0] in library:
        sys.exit(f"merge_gds: {args.gds} must have one top cell of its own, not {tops}")
    emptied = 0
    for cell in layout.each_cell():
        if cell.name in library:
            cell.clear()
            emptied += 1
    if emptied == 0:
        sys.exit(f"merge_gds: {args.gds} shares no cell with the library files")
    layout.write(args.out)
    print(f"merge_gds: {tops[0]}: {emptied} library cells left empty in {args.out}")


if __name__ == "__main__":
    main()
