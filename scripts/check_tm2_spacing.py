#!/usr/bin/env python3
import argparse
import sys

import klayout.db as kdb
import klayout.rdb as krdb

# TM2.bR
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--cell", help="top cell (default: the layout's only top cell)")
    parser.add_argument("--layer", default="134/0", help="TopMetal2 drawing layer")
    parser.add_argument("--expect-shapes", action="store_true",
                        help="fail when the layout has no TopMetal2")
    parser.add_argument("--report", help="write the violations as a KLayout marker database")
    args = parser.parse_args()

    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except Exception as error:
        print(f"FAIL  tm2_spacing  cannot read {args.gds}: {error}")
        return 2

    if args.cell:
        top = layout.cell(args.cell)
        if top is None:
            print(f"FAIL  tm2_spacing  no cell {args.cell} in {args.gds}")
            return 2
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            print(f"FAIL  tm2_spacing  {len(tops)} top cells in {args.gds}, name one with --cell")
            return 2
        top = tops[0]

    layer_number, datatype = (int(part) for part in args.layer.split("/"))
    metal = kdb.Region(top.begin_shapes_rec(layout.layer(layer_number, datatype)))
    metal.merge()
    dbu = layout.dbu

    def units(microns):
        return int(round(microns / dbu))

    # An opening by just over half the width keeps only what is wider than it.
    half = units(WIDE_UM / 2) + 1
    wide = metal.sized(-half).sized(half)

    # Projection metrics measure only where the edges face each other, and the
    # run length is the length of that projection. Shielding is turned off,
    # because a wide line's own edge on the first layer would otherwise hide
    # its pair with a second wide line. Each such pair then comes twice, once
    # from either side, and is kept once.
    pairs = metal.separation_check(
        wide, units(SPACE_UM), False, kdb.Metrics.Projection, None, units(RUN_UM) + 1, None, False)
    places = {}
    for pair in pairs.each():
        places.setdefault(pair.bbox().to_s(), pair)
    violations = list(places.values())

    shapes = metal.count()
    if shapes == 0 and args.expect_shapes:
        print(f"FAIL  tm2_spacing  no TopMetal2 ({args.layer}) in {top.name}")
        return 1

    if args.report:
        database = krdb.ReportDatabase("TM2.bR")
        report_cell = database.create_cell(top.name)
        category = database.create_category("TM2.bR")
        for pair in violations:
            database.create_item(report_cell.rdb_id(), category.rdb_id()).add_value(pair.to_dtype(dbu))
        database.save(args.report)

    figure = (f"{len(violations)} places under {SPACE_UM:g} um over more than {RUN_UM:g} um of run, "
              f"{shapes} TopMetal2 shapes of which {wide.count()} wider than {WIDE_UM:g} um, in {top.name}")
    if violations:
        listed = []
        for pair in violations[:5]:
            box = pair.bbox().to_dtype(dbu)
            listed.append(f"({box.left:.2f} {box.bottom:.2f}) ({box.right:.2f} {box.top:.2f}) "
                          f"{pair.distance() * dbu:.2f} um")
        print(f"FAIL  tm2_spacing  {figure}: " + ", ".join(listed))
        return 1
    print(f"PASS  tm2_spacing  {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
