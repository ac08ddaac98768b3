"""Writes a copy of a GDS in which the kit's SRAM cells are empty.

The kit's SRAM layouts are taken as the kit's black boxes, as sign-off does,
so the copy keeps only what the project drew: cells, wires and grid around
them. Fails when a named cell is missing.

Usage: python3 drc_blackbox.py IN.gds OUT.gds TOPCELL [CELL ...]
"""

import sys

import klayout.db as db


def main(argv):
    if len(argv) < 4:
        sys.exit(__doc__)
    source, target, top, cells = argv[1], argv[2], argv[3], argv[4:]
    layout = db.Layout()
    layout.read(source)
    if not layout.has_cell(top):
        sys.exit("drc_blackbox: no top cell %s in %s" % (top, source))
    for name in cells:
        if not layout.has_cell(name):
            sys.exit("drc_blackbox: no cell %s in %s" % (name, source))
        cell = layout.cell(name)
        for child in list(cell.each_inst()):
            child.delete()
        cell.clear_shapes()
        print("emptied %s" % name)
    layout.write(target)


if __name__ == "__main__":
    main(sys.argv)
