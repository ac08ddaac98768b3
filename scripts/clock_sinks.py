#!/usr/bin/env python3
import argparse
import collections
import re
import sys

STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", re.S)
BUFFERS = re.compile(r"^sg13g2_(buf|inv|dlygate\w*)_\d+$")
CLOCK_GATES = re.compile(r"^sg13g2_s?lgcp_\d+$")
CLOCK_PINS = re.compile(r"^(CLK|\w_CLK|core_clk|fab_clk)$")


def bare(name):
    return name.strip().lstrip("\\").strip()


def family(name):
    """Register name without bit indices and the synthesis suffix, as a group label."""
    name = re.sub(r"\$.*$", "", bare(name))
    return re.sub(r"\[\d+\]", "[*]", name)


def read(path):
    with open(path) as handle:
        text = handle.read()
    cells = {}
    for cell, instance, body in STATEMENT.findall(text):
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        cells[bare(instance)] = (cell, {pin: bare(net) for pin, net in CONNECTION.findall(body)})
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--clock", action="append", required=True, help="clock port; may be given again")
    parser.add_argument("--groups", type=int, default=40, help="register groups listed under the ungated gates")
    args = parser.parse_args()

    cells = read(args.netlist)
    if not cells:
        print(f"FAIL  no cell read from {args.netlist}")
        return 1

    # Driver of every clock net through buffers, inverters and gates
    driver = {}
    sinks = []
    for instance, (cell, pins) in cells.items():
        if BUFFERS.match(cell):
            output = pins.get("X", pins.get("Y"))
            if output:
                driver[output] = (instance, "buffer", pins.get("A"))
        elif CLOCK_GATES.match(cell):
            driver[pins["GCLK"]] = (instance, "gate", pins["CLK"])
        if not BUFFERS.match(cell):
            for pin, net in pins.items():
                if CLOCK_PINS.match(pin):
                    sinks.append((instance, cell, pin, net))

    def source(net):
        buffers = 0
        for _ in range(256):
            if net not in driver:
                return net, buffers
            instance, kind, upstream = driver[net]
            if kind == "gate":
                return instance, buffers
            buffers += 1
            net = upstream
        return net, buffers

    beneath = collections.defaultdict(list)
    for instance, cell, pin, net in sinks:
        beneath[source(net)[0]].append((instance, cell, pin))
    tree = collections.Counter(source(cells[name][1].get("A", ""))[0]
                               for name, (cell, _) in cells.items() if BUFFERS.match(cell))

    status = 0
    for clock in args.clock:
        direct = beneath.get(clock, [])
        if not direct:
            print(f"FAIL  no sink on {clock} in {args.netlist}")
            status = 1
            continue
        kinds = collections.Counter()
        for instance, cell, pin in direct:
            if CLOCK_GATES.match(cell):
                kinds["gates written in the RTL" if "clockgate" not in instance else "gates of synthesis"] += 1
            elif cell.startswith("RM_"):
                kinds["SRAM clock pins"] += 1
            elif pin == "CLK" and re.match(r"^sg13g2_", cell):
                kinds["registers"] += 1
            else:
                kinds[f"block clock pins ({cell})"] += 1
        print(f"clock {clock}: {len(direct)} sinks on the ungated tree, {tree.get(clock, 0)} tree buffers and inverters")
        for kind, count in sorted(kinds.items()):
            print(f"  {count:6d} {kind}")

        registers = collections.Counter(family(instance) for instance, cell, pin in direct
                                        if not CLOCK_GATES.match(cell) and not cell.startswith("RM_"))
        print("  registers on the ungated tree:")
        for name, count in registers.most_common(args.groups):
            print(f"  {count:6d} {name}")

        served = collections.Counter()
        gates = collections.Counter()
        for instance, cell, pin in direct:
            if not CLOCK_GATES.match(cell):
                continue
            names = sorted({family(name) for name, _, _ in beneath.get(instance, [])})
            key = "gate written in the RTL: " + instance if "clockgate" not in instance else " ".join(names)[:100]
            gates[key] += 1
            served[key] += len(beneath.get(instance, []))
        print("  gates on the ungated tree, by the registers beneath them (gates, sinks):")
        for key, count in sorted(gates.items(), key=lambda item: -served[item[0]])[:args.groups]:
            print(f"  {count:6d} {served[key]:6d}  {key}")
    return status


if __name__ == "__main__":
    sys.exit(main())
