"""Draws two small layouts for the top's DRC check: one clean, one faulty.

Each holds two Metal1 bars. In drc_good.gds they stand 0.30 um apart; in
drc_bad.gds 0.10 um, where the kit asks for 0.18 um (M1.b). make drc-top must
pass on the first and fail on the second with markers of that rule.

Usage: python3 make_drc_case.py OUT_DIR
"""

import pathlib
import sys

import klayout.db as db


def draw(path, gap_nm):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("drc_case")
    metal1 = layout.layer(8, 0)
    top.shapes(metal1).insert(db.Box(0, 0, 2000, 300))
    top.shapes(metal1).insert(db.Box(0, 300 + gap_nm, 2000, 600 + gap_nm))
    layout.write(str(path))


def main(argv):
    if len(argv) != 2:
        sys.exit(__doc__)
    folder = pathlib.Path(argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    draw(folder / "drc_good.gds", 300)
    draw(folder / "drc_bad.gds", 100)


if __name__ == "__main__":
    main(sys.argv)
