"""Stream a routed DEF to GDS with KLayout, taking each cell's layout from its own GDS.

Usage:
  python3 scripts/gds_merge.py --def D.def --lyt T.lyt --map M.map \
      --lef L1.lef [--lef L2.lef ...] --gds G1.gds [--gds G2.gds ...] --out OUT.gds

The DEF is read with the LEF files and the technology's LEF/DEF options, so
the top cell gets the routing, the special (supply) routing, the pins and
their labels. Every cell that the DEF places is then emptied of its LEF
abstract and filled with the layout of the cell of the same name in the first
GDS file that holds it, copied with everything below it; list a
partition's GDS first, so that its cells keep their names.

Cells below a placed cell are shared only where they are the same: a cell of
the same name that was already copied from another file, or made by the DEF
reader, is reused when its shapes and its references are equal, and is
otherwise copied under a new name (NAME$1). A merge by name alone adds the
contents of equally named cells together, which changes both copies; the kit's
SRAM files hold such cells (for example the single-port 512 x 32 and 256 x 32
memories each define RM_IHPSG13_1P_CTRL, differently). A partition's GDS
therefore stands in the merged file exactly as it was written.

The script fails (exit 1) when a placed cell is in no GDS file, when the DEF
has no placed cells, or when a layer without a GDS number carries shapes.
"""
import argparse
import hashlib
import os
import re
import sys

import klayout.db as db


def fail(message):
    print(f"ERROR: {message}", file=sys.stderr)
    sys.exit(1)


def macro_names(lef_paths):
    names = set()
    for path in lef_paths:
        names |= set(re.findall(r"^\s*MACRO\s+(\S+)", open(path).read(), re.M))
    return names


class Merge:
    def __init__(self, layout):
        self.layout = layout
        self.copied = {}      # (source file, cell index) -> target cell index
        self.signature = {}   # target cell index -> digest of its content
        self.layers = {}      # (source file, layer index) -> target layer index

    def layer(self, key, source, index):
        if (key, index) not in self.layers:
            info = source.get_info(index)
            self.layers[key, index] = self.layout.layer(db.LayerInfo(info.layer, info.datatype))
        return self.layers[key, index]

    def content(self, key, source, cell):
        """(shapes by target layer, references by target cell) of a source cell."""
        shapes, children = {}, []
        for index in source.layer_indexes():
            if not cell.shapes(index).is_empty():
                shapes[self.layer(key, source, index)] = cell.shapes(index)
        for instance in cell.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = self.copy(key, source, instance.cell_index)
            children.append(array)
        return shapes, children

    def digest(self, shapes, children):
        text = hashlib.sha256()
        for layer in sorted(shapes, key=lambda index: str(self.layout.get_info(index))):
            text.update(str(self.layout.get_info(layer)).encode())
            for line in sorted(str(shape) for shape in shapes[layer].each()):
                text.update(line.encode())
        for line in sorted(f"{array.cell_index} {array}" for array in children):
            text.update(line.encode())
        return text.hexdigest()

    def target_digest(self, index):
        if index not in self.signature:
            cell = self.layout.cell(index)
            shapes = {layer: cell.shapes(layer) for layer in self.layout.layer_indexes() if not cell.shapes(layer).is_empty()}
            self.signature[index] = self.digest(shapes, [instance.cell_inst for instance in cell.each_inst()])
        return self.signature[index]

    def fill(self, target, shapes, children):
        for layer, source_shapes in shapes.items():
            target.shapes(layer).insert(source_shapes)
        for array in children:
            target.insert(array)

    def copy(self, key, source, index, into=None):
        """The target cell that holds the source cell's layout; into names a cell to fill."""
        if (key, index) in self.copied:
            return self.copied[key, index]
        cell = source.cell(index)
        shapes, children = self.content(key, source, cell)
        if into is not None:
            self.fill(into, shapes, children)
            target = into.cell_index()
        else:
            digest = self.digest(shapes, children)
            name, number, target = cell.name, 0, None
            while self.layout.has_cell(name):
                if self.target_digest(self.layout.cell(name).cell_index()) == digest:
                    target = self.layout.cell(name).cell_index()
                    break
                number += 1
                name = f"{cell.name}${number}"
            if target is None:
                made = self.layout.create_cell(name)
                self.fill(made, shapes, children)
                target = made.cell_index()
                self.signature[target] = digest
        self.copied[key, index] = target
        return target


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    for path in [args.def_file, args.lyt, args.map, *args.lef, *args.gds]:
        if not os.path.isfile(path):
            fail(f"{path} does not exist")

    technology = db.Technology()
    technology.load(os.path.abspath(args.lyt))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.map_file = os.path.abspath(args.map)
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    options.lefdef_config = config
    options.warn_level = 1

    layout = db.Layout()
    layout.read(args.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"the DEF gave {len(tops)} top cells")
    top = tops[0]

    masters = macro_names(args.lef)
    placed = sorted({instance.cell.name for instance in top.each_inst()} & masters)
    if not placed:
        fail("the DEF places no cell of the LEF files")
    for name in placed:
        layout.cell(name).clear()
    # The DEF reader's own cells (vias) take the design's name as a prefix, so
    # that a partition's cells, streamed under the same names, keep theirs.
    for cell in list(layout.each_cell()):
        if cell.cell_index() != top.cell_index() and cell.name not in masters:
            cell.name = f"{top.name}_{cell.name}"

    merge = Merge(layout)
    sources = []
    for path in args.gds:
        source = db.Layout()
        source.read(path)
        sources.append((path, source))
    # File by file, in the order given, so that the first file's cells keep their names.
    left = list(placed)
    for path, source in sources:
        for name in [name for name in left if source.has_cell(name)]:
            merge.copy(path, source, source.cell(name).cell_index(), into=layout.cell(name))
            left.remove(name)
    missing = left
    if missing:
        fail(f"{len(missing)} placed cells are in no GDS file: {', '.join(missing[:10])}")

    # Layers that the map gives no GDS number (the DEF reader's outline,
    # blockage and region layers) cannot be streamed.
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer < 0:
            if not layout.top_cell().begin_shapes_rec(index).at_end():
                has_shapes = any(not layout.cell(c).shapes(index).is_empty() for c in range(layout.cells()))
                if has_shapes and info.name not in ("OUTLINE", "PLACEMENT_BLK", "REGIONS"):
                    fail(f"layer {info} has shapes and no GDS number")
            layout.delete_layer(index)

    layout.cleanup()
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.write_context_info = False
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"wrote {args.out}: top cell {top.name}, {len(placed)} placed cells, "
          f"{layout.cells()} cells in all, {sum(1 for _ in top.each_inst())} references in the top cell")


if __name__ == "__main__":
    main()
