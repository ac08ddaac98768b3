"""Compare one cell of a merged GDS with the same cell in its own GDS.

Usage: python3 scripts/gds_compare.py MERGED.gds OWN.gds CELL [--all]
       python3 scripts/gds_compare.py --common A.gds B.gds

Prints, for CELL and every cell below it: the child cells and their
reference counts, arrays against single references, the shape count on each
layer, and the cell names that exist in one file and not in the other
(a merge that renames a clashing cell gives it a suffix such as "$1").
Exits 1 if the two copies differ in any of these, and 2 if a file or the
cell cannot be read, so a missing input is never a pass.

With --common it lists the cells that two files both define and which of
them differ, the cells that a merge by name would add together.
"""
import sys
import collections

import klayout.db as db


def load(path, cell):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f"ERROR: {path} is not readable: {error}")
    if not layout.has_cell(cell):
        print(f"ERROR: {path} has no cell {cell}", file=sys.stderr)
        sys.exit(2)
    return layout


def below(layout, name):
    """Names of the cell and of every cell under it."""
    top = layout.cell(name)
    return {top.name} | {layout.cell(index).name for index in top.called_cells()}


def summary(layout, name):
    """(child counts, arrays, shape counts per layer) of one cell."""
    cell = layout.cell(name)
    children, arrays = collections.Counter(), collections.Counter()
    for instance in cell.each_inst():
        child = instance.cell.name
        if instance.is_regular_array():
            arrays[child] += 1
            children[child] += instance.na * instance.nb
        else:
            children[child] += 1
    shapes = collections.Counter()
    for index, info in zip(layout.layer_indexes(), layout.layer_infos()):
        count = cell.shapes(index).size()
        if count:
            shapes[f"{info.layer}/{info.datatype}"] = count
    return children, arrays, shapes


def differences(name, one, other):
    """Lines that say where the two summaries of a cell differ."""
    lines = []
    for title, mine, theirs in zip(("children", "arrays", "shapes"), one, other):
        for key in sorted(set(mine) | set(theirs)):
            if mine[key] != theirs[key]:
                lines.append(f"{name}: {title} {key}: merged {mine[key]}, own {theirs[key]}")
    return lines


def common(argv):
    paths = [word for word in argv if not word.startswith("--")]
    if len(paths) != 2:
        print(__doc__, file=sys.stderr)
        return 2
    layouts = []
    for path in paths:
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            print(f"ERROR: {path} is not readable: {error}", file=sys.stderr)
            return 2
        layouts.append(layout)
    names = sorted({cell.name for cell in layouts[0].each_cell()} & {cell.name for cell in layouts[1].each_cell()})
    differing = [name for name in names if summary(layouts[0], name) != summary(layouts[1], name)]
    drawn = [name for name in differing if not same_drawing(layouts, name)]
    for name in differing:
        print(f"differs: {name}{' (in its drawing, flattened)' if name in drawn else ' (in structure only)'}")
    print(f"{len(names)} cells in both files, {len(differing)} of them differ, {len(drawn)} in their drawing")
    return 1 if differing else 0


def same_drawing(layouts, name):
    """Whether the cell, flattened, draws the same shapes on every layer in both layouts."""
    infos = {(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()}
    for number, purpose in infos:
        regions = []
        for layout in layouts:
            index = layout.find_layer(number, purpose)
            regions.append(db.Region() if index is None else db.Region(layout.cell(name).begin_shapes_rec(index)))
        if not (regions[0] ^ regions[1]).is_empty():
            return False
    return True


def main(argv):
    if "--common" in argv:
        return common(argv)
    args = [word for word in argv if not word.startswith("--")]
    if len(args) != 3:
        print(__doc__, file=sys.stderr)
        return 2
    merged_path, own_path, cell = args
    merged, own = load(merged_path, cell), load(own_path, cell)
    in_merged, in_own = below(merged, cell), below(own, cell)
    lines = [f"only in the merged GDS under {cell}: {name}" for name in sorted(in_merged - in_own)]
    lines += [f"only in the own GDS under {cell}: {name}" for name in sorted(in_own - in_merged)]
    for name in sorted(in_merged & in_own):
        lines += differences(name, summary(merged, name), summary(own, name))
    if abs(merged.dbu - own.dbu) > 1e-12:
        lines.append(f"database unit: merged {merged.dbu}, own {own.dbu}")
    children, arrays, shapes = summary(own, cell)
    print(f"{cell}: {len(in_own)} cells below and including it in the own GDS, "
          f"{sum(children.values())} direct references ({sum(arrays.values())} arrays), "
          f"{sum(shapes.values())} shapes of its own")
    leaf = collections.Counter()
    def walk(layout, name, times):
        for child, count in summary(layout, name)[0].items():
            leaf[child] += times * count
            walk(layout, child, times * count)
    walk(own, cell, 1)
    groups = collections.Counter()
    for name, count in leaf.items():
        key = ("fill" if "fill" in name or "decap" in name else
               "sram" if name.startswith("RM_IHPSG13") else
               "standard cell" if name.startswith("sg13g2_") else "other")
        groups[key] += count
    print("references under it, flattened: " + ", ".join(f"{key} {value}" for key, value in sorted(groups.items())))
    shown = lines if "--all" in argv else lines[:200]
    for line in shown:
        print(line)
    if len(lines) > len(shown):
        print(f"... and {len(lines) - len(shown)} more (--all prints them)")
    print(f"{'DIFFER' if lines else 'SAME'}: {len(lines)} differences between {cell} in {merged_path} and in {own_path}")
    return 1 if lines else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
