#!/usr/bin/env python3
"""Small layouts for the GDS XOR check"""

# Run with the Python that has the klayout module: $PYTHON_EXE make_layouts.py FOLDER

import sys
from pathlib import Path

import klayout.db as kdb

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL2 = (10, 0)
METAL2_FILL = (10, 22)
METAL3 = (30, 0)
BOUNDARY = (189, 4)


def box(cell, layer, x1, y1, x2, y2):
    layout = cell.layout()
    cell.shapes(layout.layer(*layer)).insert(kdb.DBox(x1, y1, x2, y2))


# Build the block: a cell placed twice, a wire and fill in the top cell
# The moved Activ rectangle lies in the placed cell, so that it differs in both placements.
def block(activ_shift=0.0, metal_change=False):
    layout = kdb.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("small_cell")
    box(cell, ACTIV, 1.0 + activ_shift, 1.0, 3.0 + activ_shift, 2.0)
    box(cell, GATPOLY, 1.8, 0.5, 2.2, 2.5)
    box(cell, CONT, 1.2, 1.3, 1.4, 1.5)
    box(cell, METAL1, 1.1, 1.2, 1.5, 1.6)
    top = layout.create_cell("small_block")
    for x in (0.0, 10.0):
        top.insert(kdb.DCellInstArray(cell.cell_index(), kdb.DTrans(x, 0.0)))
    box(top, BOUNDARY, 0.0, 0.0, 20.0, 20.0)
    box(top, METAL2, 1.0, 5.0, 19.0, 5.4)
    fill = [(1.0, 10.0), (4.0, 10.0), (7.0, 10.0)]
    if metal_change:
        box(top, METAL3, 1.0, 14.0, 19.0, 14.4)
        fill = fill[:-1]
    for x, y in fill:
        box(top, METAL2_FILL, x, y, x + 2.0, y + 5.0)
    return layout


def main():
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    options = kdb.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    for name, layout in (("reference", block()), ("metal_change", block(metal_change=True)),
                         ("moved_activ", block(activ_shift=0.5))):
        layout.write(str(folder / f"{name}.gds"), options)
        print(f"gds xor case: wrote {folder / name}.gds")
    return 0


if __name__ == "__main__":
    sys.exit(main())
