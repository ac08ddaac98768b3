"""Draws small layouts for the top's stricter antenna check.

Each gate is an nMOS gate of 0.13 um2 whose poly is contacted to a Metal1
line 0.2 um wide. antenna_good.gds has a 20 um line (ratio 31) and a 300 um
line protected by a diode joined on Metal1. antenna_stand.gds has a 136 um
line (ratio 210) whose diode is joined only through Metal2, which the kit's
deck passes and the stricter copy marks within the 220 that may stand.
antenna_bare.gds has the same line without a diode, and antenna_bad.gds a
300 um line (ratio 460) without one. make antenna-strict-top must pass on
the first two and fail on the others.

Usage: python3 make_antenna_case.py OUT_DIR
"""

import pathlib
import sys

import klayout.db as db

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
DIODE_RECOGNITION = (99, 31)


def gate_on_line(layout, cell, x, y, line_um, diode=None):
    layers = {name: layout.layer(*spec) for name, spec in
              (("activ", ACTIV), ("poly", GATPOLY), ("cont", CONT), ("metal1", METAL1),
               ("via1", VIA1), ("metal2", METAL2), ("diode", DIODE_RECOGNITION))}

    def box(layer, left, bottom, right, top):
        cell.shapes(layers[layer]).insert(db.Box(x + left, y + bottom, x + right, y + top))

    # transistor and poly contact
    box("activ", 0, 0, 1000, 1000)
    box("poly", 435, -180, 565, 1200)
    box("poly", 300, 1200, 700, 1500)
    box("cont", 420, 1270, 580, 1430)
    box("metal1", 350, 1220, 650, 1480)

    # antenna line
    length = int(line_um * 1000)
    box("metal1", 650, 1250, 650 + length, 1450)

    # diode beyond the line's far end, joined on Metal1 or through Metal2
    if diode:
        end = 650 + length
        box("activ", end + 1000, 1100, end + 1600, 1700)
        box("diode", end + 900, 1000, end + 1700, 1800)
        box("cont", end + 1220, 1320, end + 1380, 1480)
        box("metal1", end + 1150, 1250, end + 1450, 1550)
        if diode == "metal1":
            box("metal1", end, 1250, end + 1150, 1450)
        else:
            box("via1", end - 300, 1255, end - 110, 1445)
            box("via1", end + 1205, 1305, end + 1395, 1495)
            box("metal2", end - 350, 1200, end + 1450, 1550)


def draw(path, lines):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("antenna_case")
    for row, (line_um, diode) in enumerate(lines):
        gate_on_line(layout, cell, 0, row * 5000, line_um, diode)
    layout.write(str(path))


def main(argv):
    if len(argv) != 2:
        sys.exit(__doc__)
    folder = pathlib.Path(argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    draw(folder / "antenna_good.gds", [(20, None), (300, "metal1")])
    draw(folder / "antenna_stand.gds", [(136, "metal2")])
    draw(folder / "antenna_bare.gds", [(136, None)])
    draw(folder / "antenna_bad.gds", [(300, None)])


if __name__ == "__main__":
    main(sys.argv)
