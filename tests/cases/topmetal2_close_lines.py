# TopMetal2 spacing case

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("topmetal2_close_lines")
topmetal2 = layout.layer(134, 0)


def line(x, y, width, length):
    top.shapes(topmetal2).insert(db.DBox(x, y, x + length, y + width))


# Break the rule: two 6 um lines 3 um apart over 60 um
line(0.0, 0.0, 6.0, 60.0)
line(0.0, 9.0, 6.0, 60.0)

# Keep the rule: wide lines 5.5 um apart, narrow lines 3 um apart, a short run at 3 um
line(100.0, 0.0, 6.0, 60.0)
line(100.0, 11.5, 6.0, 60.0)
line(200.0, 0.0, 4.0, 60.0)
line(200.0, 7.0, 4.0, 60.0)
line(300.0, 0.0, 6.0, 40.0)
line(300.0, 9.0, 6.0, 40.0)

layout.write(sys.argv[1])
