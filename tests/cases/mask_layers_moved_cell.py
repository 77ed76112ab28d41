"""Two layouts for the mask-layer check's failing case: one standard cell moved by a site."""

import sys

import klayout.db as db

for name, offset in (("base", 0), ("moved", 480)):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("sg13g2_inv_1")
    cell.shapes(layout.layer(1, 0)).insert(db.Box(0, 0, 1440, 3780))
    cell.shapes(layout.layer(8, 0)).insert(db.Box(0, 0, 1440, 300))
    top = layout.create_cell("top")
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(offset, 0)))
    top.shapes(layout.layer(10, 0)).insert(db.Box(0, 0, 5000, 200))
    layout.write(f"{sys.argv[1]}/{name}.gds")
