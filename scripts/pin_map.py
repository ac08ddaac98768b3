#!/usr/bin/env python3
import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
EDGES = ("south", "east", "north", "west")

# Interface of each port, by name
INTERFACES = (
    (re.compile(r"^adc_pair\d"), "converter samples"),
    (re.compile(r"^(core_clk|core_rst_n|pulse_)"), "converter clock, reset and pulse"),
    (re.compile(r"^(fab_clk|fab_rst_n|cmd_|res_)"), "fabric bridge"),
    (re.compile(r"^scan_"), "test"),
)

PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*?);\s*$", re.M | re.S)
RECT = re.compile(r"\+\s*LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
BUS = re.compile(r"^(.*)\[(\d+)\]$")


class Fault(Exception):
    pass


# DEF READING
def orient(x, y, orientation):
    """A shape point turned by the pin's orientation, as in DEF."""
    return {"N": (x, y), "S": (-x, -y), "E": (-y, x), "W": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x)}[orientation]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not design or not units or not die:
        raise Fault(f"{path} has no DESIGN, UNITS or rectangular DIEAREA line")
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END\s+PINS", text, re.M | re.S)
    if not section or int(section.group(1)) == 0:
        raise Fault(f"{path} has no pins")
    scale = int(units.group(1))
    box = tuple(int(value) / scale for value in die.groups())
    pins = []
    for name, net, body in PIN.findall(section.group(2)):
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", body)
        use = re.search(r"\+\s*USE\s+(\w+)", body)
        shapes = []
        # Each PORT has its own shapes and placement.
        for port in re.split(r"\+\s*PORT\b", body)[1:] or [body]:
            placement = PLACEMENT.search(port)
            rectangles = RECT.findall(port)
            if not placement or not rectangles:
                raise Fault(f"pin {name} has no placed shape")
            origin_x, origin_y, orientation = int(placement.group(2)), int(placement.group(3)), placement.group(4)
            for layer, *corners in rectangles:
                x0, y0, x1, y1 = (int(value) for value in corners)
                (ax, ay), (bx, by) = orient(x0, y0, orientation), orient(x1, y1, orientation)
                shapes.append((layer, (min(ax, bx) + origin_x) / scale, (min(ay, by) + origin_y) / scale,
                               (max(ax, bx) + origin_x) / scale, (max(ay, by) + origin_y) / scale))
        pins.append({"name": name, "net": net, "direction": direction.group(1) if direction else "INOUT",
                     "use": use.group(1) if use else "SIGNAL", "shapes": shapes})
    if len(pins) != int(section.group(1)):
        raise Fault(f"{path} declares {section.group(1)} pins and {len(pins)} were read")
    return design.group(1), box, pins


def edge_of(shapes, box):
    """The one die edge that every shape of a pin touches."""
    x0, y0, x1, y1 = box
    edges = None
    for _, left, bottom, right, top in shapes:
        touched = {edge for edge, hit in (("south", bottom <= y0), ("north", top >= y1),
                                          ("west", left <= x0), ("east", right >= x1)) if hit}
        edges = touched if edges is None else edges & touched
    return edges or set()


# GROUPING
def interface(name):
    for pattern, label in INTERFACES:
        if pattern.search(name):
            return label
    raise Fault(f"port {name} belongs to no interface of the pin map")


def runs(placed):
    """Consecutive pins of one bus with indices stepping by one make a row."""
    rows = []
    for pin in placed:
        match = BUS.match(pin["name"])
        base, index = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        last = rows[-1] if rows else None
        if (last and index is not None and last["base"] == base and last["edge"] == pin["edge"]
                and last["layer"] == pin["layer"] and last["direction"] == pin["direction"]
                and (last["step"] in (None, index - last["last"])) and abs(index - last["last"]) == 1):
            last["step"] = index - last["last"]
            last["last"] = index
            last["positions"].append(pin["position"])
            continue
        rows.append({"base": base, "first": index, "last": index, "step": None, "edge": pin["edge"],
                     "layer": pin["layer"], "direction": pin["direction"], "positions": [pin["position"]],
                     "interface": interface(pin["name"])})
    return rows


def label(row):
    if row["first"] is None:
        return row["base"]
    if row["first"] == row["last"]:
        return f"{row['base']}[{row['first']}]"
    return f"{row['base']}[{row['first']}:{row['last']}]"


# TABLES
def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    args = parser.parse_args()

    try:
        design, box, pins = read_def(args.layout)
        signals = [pin for pin in pins if pin["use"] not in ("POWER", "GROUND")]
        supplies = [pin for pin in pins if pin["use"] in ("POWER", "GROUND")]
        if not signals:
            raise Fault(f"{args.layout} has no signal pins")
        faults = []
        for pin in signals:
            edges = edge_of(pin["shapes"], box)
            layers = {shape[0] for shape in pin["shapes"]}
            if len(edges) != 1:
                where = ", ".join(f"({shape[1]:.2f}, {shape[2]:.2f})" for shape in pin["shapes"])
                faults.append(f"pin {pin['name']} at {where} lies on {len(edges)} die edges")
                continue
            pin["edge"] = edges.pop()
            pin["layer"] = "/".join(sorted(layers))
            shape = pin["shapes"][0]
            along_x = pin["edge"] in ("south", "north")
            pin["position"] = (shape[1] + shape[3]) / 2 if along_x else (shape[2] + shape[4]) / 2
        if faults:
            raise Fault("; ".join(faults))

        # Pins run west to east on the south and north edges and south to north on the others.
        placed = sorted(signals, key=lambda pin: (EDGES.index(pin["edge"]), pin["position"]))
        rows = runs(placed)
    except (Fault, OSError) as error:
        print(f"FAIL  pin map  {error}")
        print("PIN MAP FAIL")
        return 1

    width, height = box[2] - box[0], box[3] - box[1]
    shapes = set()
    for pin in signals:
        for _, left, bottom, right, top in pin["shapes"]:
            along_x = pin["edge"] in ("south", "north")
            shapes.add((round(right - left if along_x else top - bottom, 2),
                        round(top - bottom if along_x else right - left, 2)))
    source = os.path.relpath(os.path.abspath(args.layout), ROOT)
    lines = [f".. Generated by scripts/pin_map.py from {source}. Do not edit.", ""]

    lines += table(["Figure", "Value"], [
        ["design", f"``{design}``"],
        ["die", f"{width:.2f} x {height:.2f} um ({width * height * 1e-6:.3f} mm2, {width / height:.2f}:1)"],
        ["signal pins", f"{len(signals)}, on the {' and '.join(sorted({pin['edge'] for pin in signals}))} edge"],
        ["signal pin shapes", ", ".join(f"{along:.2f} um along the edge, {depth:.2f} um deep"
                                        for along, depth in sorted(shapes))],
    ])

    pin_rows = []
    for order, row in enumerate(rows, 1):
        positions = row["positions"]
        pitch = f"{(positions[-1] - positions[0]) / (len(positions) - 1):.2f}" if len(positions) > 1 else "\\-"
        pin_rows.append([str(order), row["edge"], row["interface"], f"``{label(row)}``", row["direction"].lower(),
                         row["layer"], f"{positions[0]:.2f}", f"{positions[-1]:.2f}", str(len(positions)), pitch])
    lines += table(["Order", "Edge", "Interface", "Ports", "Dir", "Layer", "First (um)", "Last (um)", "Pins",
                    "Mean pitch (um)"], pin_rows)

    supply_rows = []
    for pin in supplies:
        for layer in sorted({shape[0] for shape in pin["shapes"]}):
            # A strap may be given as several overlapping rectangles, so each
            # centre line counts once.
            straps = {}
            for shape_layer, left, bottom, right, top in pin["shapes"]:
                if shape_layer != layer:
                    continue
                centre = round((bottom + top) / 2, 3)
                low, high, size = straps.get(centre, (left, right, top - bottom))
                straps[centre] = (min(low, left), max(high, right), size)
            centres = sorted(straps)
            spans = {(round(low, 2), round(high, 2)) for low, high, _ in straps.values()}
            sizes = {round(size, 2) for _, _, size in straps.values()}
            pitch = f"{(centres[-1] - centres[0]) / (len(centres) - 1):.2f}" if len(centres) > 1 else "\\-"
            span = (f"x {min(low for low, _ in spans):.2f} to {max(high for _, high in spans):.2f}"
                    if len(spans) == 1 else f"{len(spans)} spans")
            supply_rows.append([f"``{pin['name']}``", layer, str(len(centres)),
                                "/".join(f"{size:.2f}" for size in sorted(sizes)),
                                f"{centres[0]:.2f}", f"{centres[-1]:.2f}", pitch, span])
    if supply_rows:
        lines += table(["Rail", "Layer", "Straps", "Width (um)", "Lowest y (um)", "Highest y (um)",
                        "Pitch (um)", "Extent"], supply_rows)

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")
    print(f"PIN MAP PASS  {len(signals)} signal pins in {len(rows)} rows, {len(supplies)} supply pins, "
          f"written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
