"""Draws two small layouts for the density check: one within every rule, one
with Metal3 over its maximum.

Both are 1,000 x 1,000 um of stripes, at 40% on Activ, 20% on GatPoly and
45% on every metal, so no minimum is missed, and large enough for the
deck's 800 um windows. In density_bad.gds the Metal3 stripes are 20 um wide
and 1 um apart, about 95%, over the global maximum of 60% (M3.k) and the
window maximum of 75% (M3Fil.k). Every stripe stays narrower than the 35 um
plate of the slit rule. make density-top must pass on the
first and fail on the second.

Usage: python3 make_density_case.py OUT_DIR
"""

import pathlib
import sys

import klayout.db as db

SIZE = 1000000
LAYERS = {
    "activ": ((1, 0), 0.40),
    "gatpoly": ((5, 0), 0.20),
    "metal1": ((8, 0), 0.45),
    "metal2": ((10, 0), 0.45),
    "metal3": ((30, 0), 0.45),
    "metal4": ((50, 0), 0.45),
    "metal5": ((67, 0), 0.45),
    "topmetal1": ((126, 0), 0.45),
    "topmetal2": ((134, 0), 0.45),
}


def stripes(cell, layer, density, gap):
    width = int(gap * density / (1.0 - density))
    pitch = width + gap
    for bottom in range(0, SIZE - width + 1, pitch):
        cell.shapes(layer).insert(db.Box(0, bottom, SIZE, bottom + width))


def draw(path, dense_metal3):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("density_case")
    for name, ((number, datatype), density) in LAYERS.items():
        layer = layout.layer(number, datatype)
        if name == "metal3" and dense_metal3:
            stripes(cell, layer, 20.0 / 21.0 + 1e-6, 1000)
        else:
            stripes(cell, layer, density, 1000 if name.startswith(("metal", "top")) else 3000)
    layout.write(str(path))


def main(argv):
    if len(argv) != 2:
        sys.exit(__doc__)
    folder = pathlib.Path(argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    draw(folder / "density_good.gds", False)
    draw(folder / "density_bad.gds", True)


if __name__ == "__main__":
    main(sys.argv)
