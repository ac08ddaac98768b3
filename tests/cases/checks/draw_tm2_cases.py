#!/usr/bin/env python3
import sys

import klayout.db as kdb

TOP_METAL2 = (134, 0)


def draw(path, rectangles):
    layout = kdb.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("tm2_case")
    layer = layout.layer(*TOP_METAL2)
    for left, bottom, right, top in rectangles:
        cell.shapes(layer).insert(kdb.DBox(left, bottom, right, top))
    layout.write(path)


folder = sys.argv[1]

# LEGAL NEIGHBOURS
# Straps 5 um apart over 100 um, wide straps 4 um apart over only 40 um,
# narrow lines 3 um apart over 200 um, and one wide strap with a notch of
# 6 um.
draw(f"{folder}/tm2_good.gds", [
    (0, 0, 100, 10), (0, 15, 100, 25),
    (200, 0, 240, 10), (200, 14, 240, 24),
    (300, 0, 500, 4), (300, 7, 500, 11),
    (0, 100, 100, 110), (0, 116, 100, 126), (0, 110, 10, 116),
])

# VIOLATIONS
# Wide straps 4 um apart over 100 um, and a wide strap 3 um from a narrow
# line over 60 um.
draw(f"{folder}/tm2_bad.gds", [
    (0, 0, 100, 10), (0, 14, 100, 24),
    (200, 0, 260, 10), (200, 13, 260, 16),
])
