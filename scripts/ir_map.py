#!/usr/bin/env python3
import argparse
import csv
import os
import re
import struct
import subprocess
import sys
import tomllib
import zlib

import numpy

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
VOLTS = 1.2
LEVEL_SHARE = 0.008
BIN_UM = 4.0
SOURCE_UM = 10.0
COLOURS = numpy.array([[20, 20, 120], [30, 110, 230], [40, 190, 90], [250, 220, 40], [220, 30, 30]], float)


def fail(message):
    print(f"FAIL  {message}")
    print("IR MAP FAIL")
    return 1


# INSTANCE POWER
def level_power(table, level):
    """Full-load power of every instance of one level, and the partition instance it was taken from."""
    flat = {}
    with open(table) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            flat[fields[0].replace("\\", "")] = float(fields[5])
    if level == "top":
        powers = {}
        for name, watts in flat.items():
            head = name.split("/")[0]
            powers[head] = powers.get(head, 0.0) + watts
        return powers, None
    totals = {}
    for name, watts in flat.items():
        if name.startswith(level + "/") or re.match(rf"{re.escape(level)}\d+/", name):
            head = name.split("/")[0]
            totals[head] = totals.get(head, 0.0) + watts
    if not totals:
        return {}, None
    busiest = max(totals, key=totals.get)
    prefix = busiest + "/"
    return {name[len(prefix):]: watts for name, watts in flat.items() if name.startswith(prefix)}, busiest


# PICTURE
def colour(fraction):
    fraction = numpy.clip(fraction, 0.0, 1.0) * (len(COLOURS) - 1)
    low = numpy.floor(fraction).astype(int).clip(0, len(COLOURS) - 2)
    step = (fraction - low)[..., None]
    return (COLOURS[low] * (1 - step) + COLOURS[low + 1] * step).astype(numpy.uint8)


def drop_grid(path, rail, width, height, outlines):
    with open(path) as handle:
        rows = list(csv.reader(handle))
    header = [field.strip().lower() for field in rows[0]]
    column = {name: next(i for i, field in enumerate(header) if field.startswith(name))
              for name in ("instance", "x", "y", "voltage")}
    rows = [row for row in rows[1:] if row]
    data = numpy.array([[float(row[column[name]]) for name in ("x", "y", "voltage")] for row in rows], float)
    drops = VOLTS - data[:, 2] if rail == "VDD" else data[:, 2]
    columns = int(numpy.ceil(width / BIN_UM))
    lines = int(numpy.ceil(height / BIN_UM))
    grid = numpy.full((lines, columns), numpy.nan)
    # A macro has one voltage, which covers its outline.
    by_name = {row[column["instance"]].replace("\\", ""): drop for row, drop in zip(rows, drops)}
    for name, (x0, y0, x1, y1) in outlines.items():
        if name in by_name:
            grid[int(y0 / BIN_UM):int(numpy.ceil(y1 / BIN_UM)), int(x0 / BIN_UM):int(numpy.ceil(x1 / BIN_UM))] = by_name[name]
    x = numpy.clip((data[:, 0] / BIN_UM).astype(int), 0, columns - 1)
    y = numpy.clip((data[:, 1] / BIN_UM).astype(int), 0, lines - 1)
    order = numpy.argsort(drops)
    grid[y[order], x[order]] = drops[order]
    # Rails and straps leave bins without a node between them, so each empty
    # bin takes the worst of its neighbours, twice.
    for _ in range(2):
        padded = numpy.pad(grid, 1, constant_values=numpy.nan)
        shifted = numpy.stack([padded[1 + dy:1 + dy + lines, 1 + dx:1 + dx + columns]
                               for dy in (-1, 0, 1) for dx in (-1, 0, 1)])
        filled = numpy.nanmax(numpy.where(numpy.isnan(shifted), -numpy.inf, shifted), axis=0)
        grid = numpy.where(numpy.isnan(grid) & numpy.isfinite(filled), filled, grid)
    worst = int(numpy.argmax(drops))
    where = f"{rows[worst][column['instance']]} ({data[worst, 0]:.1f}, {data[worst, 1]:.1f}) um"
    return grid[::-1], float(drops.max()), where, len(data)


def panel(grid, worst, outlines, height, scale):
    image = numpy.full(grid.shape + (3,), 60, numpy.uint8)
    known = ~numpy.isnan(grid)
    image[known] = colour(grid[known] / max(worst, 1e-12))
    for x0, y0, x1, y1 in outlines.values():
        left, right = int(x0 / BIN_UM), min(int(x1 / BIN_UM), grid.shape[1] - 1)
        top, bottom = int((height - y1) / BIN_UM), min(int((height - y0) / BIN_UM), grid.shape[0] - 1)
        image[top:bottom + 1, [left, right]] = 255
        image[[top, bottom], left:right + 1] = 255
    image = image.repeat(scale, axis=0).repeat(scale, axis=1)
    bar = colour(numpy.linspace(1, 0, image.shape[0]))[:, None, :].repeat(24, axis=1)
    gap = numpy.full((image.shape[0], 8, 3), 255, numpy.uint8)
    return numpy.concatenate([image, gap, bar], axis=1)


def write_png(path, image, notes):
    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
    text = b"".join(chunk(b"tEXt", f"{key}\x00{value}".encode()) for key, value in notes.items())
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)) +
                     text + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True, help="design name of the level")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--power", required=True, help="per-instance power of the full-load window, flat")
    parser.add_argument("--level", required=True, help="'top', or the partition instance name without its index")
    parser.add_argument("--sources", help="sign-off configuration whose power.sources feed the rails")
    parser.add_argument("--load", type=float, default=1.0,
                        help="factor on the full-load power, 1.25 for the requirements' margin")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.load <= 0:
        return fail(f"load factor {args.load} is not positive")

    inputs = [args.layout, args.power] + args.lefs + ([args.sources] if args.sources else [])
    missing = [path for path in inputs if not os.path.exists(os.path.join(ROOT, path))]
    if missing:
        for path in missing:
            print(f"FAIL  inputs  {path} does not exist")
        return fail(f"{len(missing)} inputs missing")
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)

    powers, instance = level_power(args.power, args.level)
    if not powers:
        return fail(f"no full-load power for {args.level} in {args.power}")
    powers = {name: watts * args.load for name, watts in powers.items()}
    power_file = os.path.join(out, "power.tsv")
    with open(power_file, "w") as handle:
        for name, watts in sorted(powers.items()):
            handle.write(f"{name}\t{watts:.6e}\n")
    taken = f", activity of {instance}" if instance else ""
    print(f"power     {args.name}: {1000 * sum(powers.values()):.3f} mW in {len(powers)} instances{taken}, "
          f"{args.load:g} times the full load")

    sources = {"VDD": [], "VSS": []}
    if args.sources:
        with open(os.path.join(ROOT, args.sources), "rb") as handle:
            configured = tomllib.load(handle).get("power", {}).get("sources", {})
        for rail in sources:
            if not configured.get(rail):
                return fail(f"{args.sources} gives no power.sources.{rail}")
            sources[rail] = [str(value) for point in configured[rail] for value in point]
            print(f"sources   {rail}: {len(configured[rail])} points on {configured[rail][0][0]}")
    else:
        print("sources   the supply pins of the level")

    # ANALYSIS
    layout = os.path.join(ROOT, args.layout)
    for rail in sources:
        stale = os.path.join(out, f"{rail}.voltage.csv")
        if os.path.exists(stale):
            os.remove(stale)
    environment = {**os.environ, "IR_OUT": out, "IR_DEF": layout,
                   "IR_LEFS": " ".join(os.path.join(ROOT, lef) for lef in args.lefs), "IR_POWER": power_file,
                   "IR_VOLTS": str(VOLTS), "IR_SOURCE_SIZE": str(SOURCE_UM),
                   "IR_SOURCES": " ".join(f"{rail} {{{' '.join(points)}}}" for rail, points in sources.items())}
    log = os.path.join(out, "analysis.log")
    with open(log, "w") as handle:
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
                                 os.path.join(ROOT, "scripts", "ir_map.tcl")],
                                stdout=handle, stderr=subprocess.STDOUT, cwd=out, env=environment).returncode
    with open(log) as handle:
        report = handle.read()
    if status != 0 or "IR DONE" not in report:
        print("\n".join(report.splitlines()[-10:]))
        return fail(f"power grid analysis ended with exit {status}, see {log}")
    for line in report.splitlines():
        if line.startswith(("power ", "feed ")):
            print(f"analysis  {line}")

    # MAP
    with open(layout) as handle:
        head = handle.read(200000)
    die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", head, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", head, re.M)
    if not die or not units:
        return fail(f"no die area in {args.layout}")
    width, height = (int(die.group(3)) / int(units.group(1)), int(die.group(4)) / int(units.group(1)))
    with open(os.path.join(out, "macros.csv")) as handle:
        outlines = {row[0]: tuple(float(value) for value in row[1:]) for row in list(csv.reader(handle))[1:]}
    scale = max(1, int(1200 / (max(width, height) / BIN_UM)))
    panels = []
    notes = {"Title": f"{args.name} static IR drop at {args.load:g} times the full load"}
    worst_share = 0.0
    # The level's share of the limit grows with the load, since static drop
    # is linear in the current.
    level_share = LEVEL_SHARE * args.load
    for rail in sources:
        path = os.path.join(out, f"{rail}.voltage.csv")
        if not os.path.exists(path):
            return fail(f"no voltages for {rail}, see {log}")
        grid, worst, where, nodes = drop_grid(path, rail, width, height, outlines)
        share = worst / VOLTS
        worst_share = max(worst_share, share)
        verdict = "within" if share <= level_share else "over"
        print(f"drop      {args.name} {rail}: worst {1000 * worst:.2f} mV ({100 * share:.3f}% of {VOLTS} V) at "
              f"{where} over {nodes} instances, {verdict} the level's "
              f"{100 * level_share:.2f}%")
        notes[f"{rail} scale"] = f"0 to {1000 * worst:.2f} mV, blue to red"
        panels.append(panel(grid, worst, outlines, height, scale))
        panels.append(numpy.full((12, panels[-1].shape[1], 3), 255, numpy.uint8))
    picture = os.path.join(out, f"{args.name}.ir.png")
    write_png(picture, numpy.concatenate(panels[:-1], axis=0), notes)
    print(f"picture   {os.path.relpath(picture, ROOT)} (VDD above VSS, each scaled to its own worst drop)")
    print(f"IR MAP DONE  {args.name} worst {100 * worst_share:.3f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
