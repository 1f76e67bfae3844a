#!/usr/bin/env python3
# ============================================================================
# handoff_bad_gds.py : top GDS with an empty and an undefined cell
# ============================================================================
"""usage: handoff_bad_gds.py FOLDER

Writes FOLDER/good.gds, a top cell cck_top over two drawn cells, and
FOLDER/bad.gds, the same top over one drawn cell, one empty cell and one
cell that is referenced and never defined."""

import os
import sys

import klayout.db as db


def write(path, broken):
    layout = db.Layout()
    layout.dbu = 0.00025
    metal = layout.layer(19, 0)
    top = layout.create_cell("cck_top")
    top.shapes(metal).insert(db.Box(0, 0, 4000, 4000))
    names = ("cck_bank", "cck_ingress", "fakeram_256x64") if broken else ("cck_bank", "cck_ingress")
    for place, name in enumerate(names):
        cell = layout.create_cell(name)
        if name == "cck_bank" or not broken:
            cell.shapes(metal).insert(db.Box(0, 0, 800, 400))
        if broken and name == "fakeram_256x64":
            cell.ghost_cell = True
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Point(1000 * place, 0))))
    layout.write(path)


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    os.makedirs(sys.argv[1], exist_ok=True)
    write(os.path.join(sys.argv[1], "good.gds"), False)
    write(os.path.join(sys.argv[1], "bad.gds"), True)


if __name__ == "__main__":
    main()
