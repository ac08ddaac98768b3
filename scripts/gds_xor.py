"""XOR two GDS files layer by layer (KLayout, deep mode) and count what differs.

Usage: python3 scripts/gds_xor.py A.gds B.gds CELL [--threads N] [--skip L/D ...]

Shapes of both files are merged per layer before the XOR, so a shape drawn
twice in one file does not count. Text layers are compared as label sets.
Exits 1 when any layer differs, 2 when a file or the cell cannot be read.
"""
import argparse
import sys

import klayout.db as db


def read(path, cell):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        print(f"ERROR: {path}: {error}", file=sys.stderr)
        sys.exit(2)
    if not layout.has_cell(cell):
        print(f"ERROR: {path} has no cell {cell}", file=sys.stderr)
        sys.exit(2)
    return layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("a")
    parser.add_argument("b")
    parser.add_argument("cell")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--skip", action="append", default=[])
    args = parser.parse_args()
    layouts = [read(path, args.cell) for path in (args.a, args.b)]
    infos = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos() if info.layer >= 0})
    differing = 0
    store = db.DeepShapeStore()
    store.threads = args.threads
    for number, purpose in infos:
        if f"{number}/{purpose}" in args.skip:
            print(f"{number}/{purpose}: skipped")
            continue
        regions, labels = [], []
        for layout in layouts:
            index = layout.find_layer(number, purpose)
            if index is None:
                regions.append(db.Region())
                labels.append(set())
                continue
            iterator = layout.cell(args.cell).begin_shapes_rec(index)
            regions.append(db.Region(iterator, store))
            labels.append({(text.string, text.x, text.y) for text in db.Texts(layout.cell(args.cell).begin_shapes_rec(index)).each()})
        xor = regions[0] ^ regions[1]
        count = xor.count()
        text_diff = len(labels[0] ^ labels[1])
        if count or text_diff:
            differing += 1
            box = xor.bbox()
            print(f"{number}/{purpose}: {count} polygons differ (within {box}), {text_diff} labels differ")
        else:
            print(f"{number}/{purpose}: same")
    print(f"{'DIFFER' if differing else 'SAME'}: {differing} of {len(infos)} layers differ between {args.a} and {args.b} in {args.cell}")
    return 1 if differing else 0


if __name__ == "__main__":
    sys.exit(main())
