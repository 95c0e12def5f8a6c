"""Writes the stricter antenna check's bad input: one sg13g2_inv_1 whose input A carries 200 um2 of
Metal2 through a Via1 and no diode, a ratio of about 827 against the kit's 200. The GDS is generated
into the build folder and never committed.

    python3 scripts/antenna_bad_gds.py STDCELL_GDS OUT_GDS
"""

import sys

import klayout.db as db


def main(stdcell_gds, out_gds):
    cells = db.Layout()
    cells.read(stdcell_gds)
    layout = db.Layout()
    layout.dbu = cells.dbu
    top = layout.create_cell("antenna_bad")
    inverter = layout.create_cell("sg13g2_inv_1")
    inverter.copy_tree(cells.cell("sg13g2_inv_1"))
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(0, 0)))

    def box(x0, y0, x1, y1):
        return db.Box(*(round(value / layout.dbu) for value in (x0, y0, x1, y1)))

    # The kit's layer numbers: Via1 is 19/0 and Metal2 10/0. A's Metal1 pin is 0.31 to 0.625 by 1.52 to 1.85 um.
    top.shapes(layout.layer(19, 0)).insert(box(0.3725, 1.59, 0.5625, 1.78))
    top.shapes(layout.layer(10, 0)).insert(box(0.2175, 1.5, 0.7175, 401.5))
    layout.write(out_gds)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(*sys.argv[1:])
