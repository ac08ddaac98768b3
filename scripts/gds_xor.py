"""XOR two GDS files layer by layer (KLayout, deep mode) and count what differs.

Usage: python3 scripts/gds_xor.py A.gds B.gds CELL [--threads N] [--skip L/D ...]
                                 [--metal-only KIT.lyp]

Shapes of both files are merged per layer before the XOR, so a shape drawn
twice in one file does not count. Text layers are compared as label sets.
Exits 1 when any layer differs, 2 when a file or the cell cannot be read.

With --metal-only the layers are named from the kit's layer properties, and
only a difference on a base layer fails: every layer whose number is not a
metal or via layer (MetalN, TopMetalN, ViaN, TopViaN) counts as base, the
wells, implants, Activ, GatPoly and Cont among them. The metal and via
layers that differ are listed with their counts.
"""
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

METAL = re.compile(r"(Top)?(Metal|Via)\d$")
FRONT_END = ("Activ", "GatPoly", "Cont", "nSD", "pSD", "NWell", "ThickGateOx")


def kit_layers(path):
    """Layer number to name, from the kit's KLayout layer properties."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"ERROR: {path}: {error}", file=sys.stderr)
        sys.exit(2)
    names = {}
    for entry in root.iter("properties"):
        name, source = entry.findtext("name") or "", entry.findtext("source") or ""
        match = re.match(r"(\d+)/\d+", source)
        if match and "." in name:
            names.setdefault(int(match.group(1)), name.split(".")[0])
    missing = [layer for layer in FRONT_END if layer not in names.values()]
    if missing:
        print(f"ERROR: {path} names no layer {', '.join(missing)}", file=sys.stderr)
        sys.exit(2)
    return names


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
    parser.add_argument("--metal-only", metavar="KIT.lyp")
    args = parser.parse_args()
    if args.metal_only and args.skip:
        parser.error("--skip would let a base layer pass unchecked under --metal-only")
    names = kit_layers(args.metal_only) if args.metal_only else {}
    layouts = [read(path, args.cell) for path in (args.a, args.b)]
    infos = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos() if info.layer >= 0})
    differing, base_differing, metal_differing, base_layers = 0, 0, 0, set()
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
        name = names.get(number, f"unnamed {number}")
        kind = "metal" if METAL.match(name) else "base"
        if kind == "base":
            base_layers.add(name)
        label = f"{number}/{purpose} {name} ({kind})" if args.metal_only else f"{number}/{purpose}"
        if count or text_diff:
            differing += 1
            base_differing += kind == "base"
            metal_differing += kind == "metal"
            box = xor.bbox()
            print(f"{label}: {count} polygons differ (within {box}), {text_diff} labels differ")
        else:
            print(f"{label}: same")
    if args.metal_only:
        print(f"base layers compared: {', '.join(sorted(base_layers))}")
        verdict = "BASE LAYERS DIFFER" if base_differing else "BASE LAYERS SAME"
        print(f"{verdict}: {base_differing} base and {metal_differing} metal or via layers of {len(infos)} "
              f"differ between {args.a} and {args.b} in {args.cell}")
        return 1 if base_differing else 0
    print(f"{'DIFFER' if differing else 'SAME'}: {differing} of {len(infos)} layers differ between {args.a} and {args.b} in {args.cell}")
    return 1 if differing else 0


if __name__ == "__main__":
    sys.exit(main())
