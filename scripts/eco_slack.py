#!/usr/bin/env python3
"""Endpoint slacks of two sign-off timing runs, split by whether the endpoint's paths can touch a changed net."""
import argparse
import re
import sys
from collections import defaultdict

OUTPUTS = {"Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
BOUNDARY = re.compile(r"^(sg13g2_(sdf|df|dl[lh]|slgcp|lgcp)|RM_|xta_channel)")


def read_slacks(path):
    slacks = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 6:
            sys.exit(f"FAIL  {path}: unparsed slack line: {line.strip()}")
        slacks[(fields[1], fields[2], fields[5])] = (float(fields[4]), fields[6] if len(fields) > 6 else "")
    if not slacks:
        sys.exit(f"FAIL  {path}: no slack lines")
    return slacks


def read_netlist(path):
    text = open(path).read()
    cells, drivers, ports = {}, {}, set()
    for found in re.finditer(r"^\s*(output|input)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;", text, re.M):
        ports.add(found.group(3))
    for found in re.finditer(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = found.groups()
        if master in ("module", "input", "output", "wire"):
            continue
        name = name.lstrip("\\")
        pins = {pin: net.strip().lstrip("\\").strip() for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS or (master.startswith(("RM_", "xta_channel")) and pin not in ()):
                pass
            if pin in OUTPUTS:
                drivers[net] = name
    if not cells:
        sys.exit(f"FAIL  {path}: no cells")
    return cells, drivers


def cone(endpoint, cells, drivers):
    """Nets that any path into an endpoint can pass: its fan-in back to registers, their clocks, its own clock."""
    seen_nets, stack = set(), []
    if "/" in endpoint:
        instance, pin = endpoint.rsplit("/", 1)
        if instance not in cells:
            return None
        master, pins = cells[instance]
        stack.append(pins.get(pin))
        for clock_pin in ("CLK", "GATE_N"):
            if clock_pin in pins:
                stack.append(pins[clock_pin])
    else:
        stack.append(endpoint)
    while stack:
        net = stack.pop()
        if not net or net in seen_nets:
            continue
        seen_nets.add(net)
        driver = drivers.get(net)
        if driver is None:
            continue
        master, pins = cells[driver]
        if BOUNDARY.match(master):
            if "CLK" in pins:
                stack.append(pins["CLK"])
            continue
        stack.extend(net_ for pin, net_ in pins.items() if pin not in OUTPUTS)
    return seen_nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--limit", type=float, default=0.02)
    parser.add_argument("--name", default="")
    parser.add_argument("--show", type=int, default=12)
    parser.add_argument("--fails", type=int, default=20)
    args = parser.parse_args()
    before, after = read_slacks(args.before), read_slacks(args.after)
    cells, drivers = read_netlist(args.netlist)
    changed = {line.strip().replace("\\", "") for line in open(args.nets) if line.strip()}
    moved_touching, moved_clear, unknown = [], [], []
    for key in sorted(set(before) & set(after)):
        delta = after[key][0] - before[key][0]
        if abs(delta) <= args.limit:
            continue
        nets = cone(key[2], cells, drivers)
        row = (delta, key, before[key][0], after[key][0], after[key][1])
        if nets is None:
            unknown.append(row)
        elif nets & changed:
            moved_touching.append(row)
        else:
            moved_clear.append(row)
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    label = f"{args.name}: " if args.name else ""
    print(f"{label}{len(before & after.keys() if False else set(before) & set(after))} endpoints in both runs, "
          f"{len(moved_touching)} moved by more than {args.limit} ns on paths that can touch a changed net, "
          f"{len(moved_clear)} moved without, {len(unknown)} not found in the netlist; "
          f"{len(added)} new and {len(removed)} gone")
    for delta, key, old, new, start in sorted(moved_touching)[:args.show]:
        print(f"  changed  {key[0]} {key[1]:<13} {key[2]:<50} {old:8.3f} -> {new:8.3f} ({delta:+.3f}) from {start}")
    for key in added:
        print(f"  new      {key[0]} {key[1]:<13} {key[2]:<50} {after[key][0]:8.3f} from {after[key][1]}")
    for key in removed:
        print(f"  gone     {key[0]} {key[1]:<13} {key[2]:<50} {before[key][0]:8.3f}")
    failed = moved_clear + unknown
    for delta, key, old, new, start in sorted(failed, key=lambda row: -abs(row[0]))[:args.fails]:
        print(f"FAIL  {key[0]} {key[1]} {key[2]}: {old:.3f} -> {new:.3f} ({delta:+.3f}) with no changed net on its paths")
    return 1 if failed or removed else 0


if __name__ == "__main__":
    sys.exit(main())
