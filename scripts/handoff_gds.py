import argparse
import os
import re
import sys

import klayout.db as kdb


def fail(message):
    print(f"FAIL  gds  {message}")
    sys.exit(1)


def own_shapes(layout, cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


def lef_size(path, macro):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")
    text = open(path).read()
    match = re.search(rf"^\s*MACRO\s+{re.escape(macro)}\b(.*?)^\s*END\s+{re.escape(macro)}\b", text, re.M | re.S)
    if not match:
        fail(f"{path} holds no macro {macro}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", match.group(1), re.M)
    if not size:
        fail(f"macro {macro} in {path} has no SIZE")
    return float(size.group(1)), float(size.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--cell", required=True, help="expected top cell")
    parser.add_argument("--lef", required=True, help="the level's abstract, whose SIZE the outline must match")
    parser.add_argument("--block", help="a partition cell that the top cell must place")
    parser.add_argument("--copies", type=int, default=1, help="placements of --block in the top cell")
    args = parser.parse_args()

    if not os.path.isfile(args.gds) or os.path.getsize(args.gds) == 0:
        fail(f"{args.gds} is missing or empty")
    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except Exception as error:
        fail(f"cannot read {args.gds}: {error}")

    # TOP CELL
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.cell]:
        fail(f"{args.gds} has top cells {tops}, expected only {args.cell}")
    top = layout.cell(args.cell)
    shapes = own_shapes(layout, top)
    if shapes == 0:
        fail(f"top cell {args.cell} has no shapes of its own")
    box = top.dbbox()
    width, height = lef_size(args.lef, args.cell)
    if abs(box.left) > 0.001 or abs(box.bottom) > 0.001 or abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001:
        fail(f"outline of {args.cell} is {box}, the LEF gives 0 0 {width} {height}")
    summary = f"{args.cell}, {shapes} shapes of its own, outline {box.width():.2f} x {box.height():.2f} um as in the LEF"

    # PARTITION
    if args.block:
        block = layout.cell(args.block)
        if block is None:
            fail(f"{args.gds} holds no cell {args.block}")
        block_shapes = own_shapes(layout, block)
        if block_shapes == 0:
            fail(f"cell {args.block} in {args.gds} has no shapes of its own")
        copies = sum(instance.cell_inst.size() for instance in top.each_inst() if instance.cell.name == args.block)
        if copies != args.copies:
            fail(f"{args.cell} places {args.block} {copies} times, expected {args.copies}")
        summary += f"; {args.block} placed {copies} times, {block_shapes} shapes of its own"

    print(f"gds  {args.gds}: {summary}")


if __name__ == "__main__":
    main()
