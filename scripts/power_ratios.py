#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
WINDOWS = ("idle", "single", "full_load")
TARGETS = {"idle": 0.15, "single": 0.35}
ANNOTATED_SHARE = 0.95


def run(command, log, environment=None):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT,
                              env={**os.environ, **(environment or {})}).returncode


# NETLIST STRUCTURE
STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
DECLARATION = re.compile(r"\b(input|output|inout)\b\s*(?:wire\b|logic\b|reg\b)?\s*(\[[^\]]*\])?"
                         r"([^;()]*?)(?=;|\)|\binput\b|\boutput\b|\binout\b)")
BUFFERS = re.compile(r"_(buf|inv|dlygate\w*|clkbuf|clkinv)_\d+$")
CLOCK_GATES = re.compile(r"_s?lgcp_\d+$")
FLOPS = re.compile(r"_s?df\w*_\d+$|_dl\w*_\d+$")


def net_name(text):
    return text.strip().lstrip("\\").strip()


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        match = re.search(r"^module\s+(\w+)", text, re.M)
        self.name = match.group(1) if match else None
        self.ports = {}
        for direction, _, names in DECLARATION.findall(text):
            for name in names.split(","):
                if name.strip():
                    self.ports[net_name(name)] = direction
        self.cells = {}
        self.pins = {}
        for cell, instance, body in STATEMENT.findall(text):
            if cell in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            instance = net_name(instance)
            self.cells[instance] = cell
            self.pins[instance] = {pin: [net_name(part) for part in nets.strip("{}").split(",") if part.strip()]
                                   for pin, nets in CONNECTION.findall(body)}

    def instances_of(self, cell):
        return [instance for instance, name in self.cells.items() if name == cell]


def cell_directions(models, netlists):
    directions = {}
    for path in models:
        with open(os.path.join(ROOT, path)) as handle:
            text = handle.read()
        for module, body in re.findall(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
            directions[module] = {net_name(name): direction for direction, _, names in DECLARATION.findall(body)
                                  for name in names.split(",") if name.strip()}
    for netlist in netlists:
        directions[netlist.name] = netlist.ports
    return directions


class Drivers:
    """Driving instance and pin of every net in one level."""

    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.driver = {}
        self.loads = {}
        for instance, pins in netlist.pins.items():
            cell_pins = directions.get(netlist.cells[instance], {})
            for pin, nets in pins.items():
                for net in nets:
                    if cell_pins.get(pin) == "output":
                        self.driver[net] = (instance, pin)
                    else:
                        self.loads.setdefault(net, []).append((instance, pin))

    def source(self, net):
        """Walk back through buffers and inverters to a port, a clock gate or other logic."""
        for _ in range(64):
            if net not in self.driver:
                return ("port", net) if net.split("[")[0] in self.netlist.ports else ("open", net)
            instance, _ = self.driver[net]
            cell = self.netlist.cells[instance]
            if CLOCK_GATES.search(cell):
                return ("gate", instance)
            if not BUFFERS.search(cell):
                return ("logic", instance)
            net = self.netlist.pins[instance]["A"][0]
        return ("logic", net)

    def reaches_output(self, net):
        for _ in range(64):
            if self.netlist.ports.get(net.split("[")[0]) == "output":
                return True
            buffers = [instance for instance, pin in self.loads.get(net, [])
                       if BUFFERS.search(self.netlist.cells[instance])]
            if not buffers:
                return False
            net = self.netlist.pins[buffers[0]].get("X", self.netlist.pins[buffers[0]].get("Y", [""]))[0]
        return False


def classify(netlist, drivers):
    """Class of every instance of one level: clock tree, clock gate, flops by gating and ports, other."""
    classes = {}
    for instance, cell in netlist.cells.items():
        pins = netlist.pins[instance]
        if CLOCK_GATES.search(cell):
            classes[instance] = "clock gates"
            net = pins.get("CLK", [""])[0]
        elif FLOPS.search(cell) and "CLK" in pins:
            kind, _ = drivers.source(pins["CLK"][0])
            port = "D" in pins and drivers.source(pins["D"][0])[0] == "port"
            port = port or any(drivers.reaches_output(net) for net in pins.get("Q", []))
            if kind == "gate":
                classes[instance] = "flops, gated"
            elif port:
                classes[instance] = "flops, ungated port registers"
            else:
                classes[instance] = "flops, ungated"
            net = pins["CLK"][0]
        else:
            continue
        for _ in range(64):
            if net not in drivers.driver:
                break
            driver, _ = drivers.driver[net]
            if not BUFFERS.search(netlist.cells[driver]):
                break
            classes[driver] = "clock tree"
            net = netlist.pins[driver]["A"][0]
    for instance, cell in netlist.cells.items():
        if instance not in classes:
            classes[instance] = "macros" if cell.startswith("RM_") else "other logic"
    return classes


def clock_domains(netlist, drivers, classes):
    """Clock port behind every clock tree cell, clock gate and flop of one level."""
    def root(net):
        for _ in range(256):
            if net not in drivers.driver:
                port = net.split("[")[0]
                return port if port in netlist.ports else "no clock port"
            instance, _ = drivers.driver[net]
            cell = netlist.cells[instance]
            if CLOCK_GATES.search(cell):
                net = netlist.pins[instance]["CLK"][0]
            elif BUFFERS.search(cell):
                net = netlist.pins[instance]["A"][0]
            else:
                return "no clock port"
        return "no clock port"

    domains = {}
    for instance, kind in classes.items():
        pins = netlist.pins[instance]
        if kind == "clock tree":
            domains[instance] = root(pins["A"][0])
        elif kind == "clock gates" or kind.startswith("flops"):
            domains[instance] = root(pins["CLK"][0])
    return domains


def group_of(kind, domain):
    if kind in ("clock tree", "clock gates"):
        return f"clock network, {domain}"
    if kind.startswith("flops"):
        return f"registers, {domain}"
    if kind == "macros":
        return "SRAMs"
    return "combinational logic"


def breakdown(netlists, directions, out, windows):
    """Power of every window by level, unit and class, with the register groups that idle the most."""
    top, levels = netlists[0], {netlist.name: netlist for netlist in netlists[1:]}
    classes = {}
    domains = {}
    for netlist in netlists:
        drivers = Drivers(netlist, directions)
        classes[netlist.name] = classify(netlist, drivers)
        domains[netlist.name] = clock_domains(netlist, drivers, classes[netlist.name])
    partitions = {instance: top.cells[instance] for instance in top.cells if top.cells[instance] in levels}

    # Dynamic power (internal and switching) by group, with leakage apart.
    table = {}
    grouped = {}
    for window in windows:
        path = os.path.join(out, f"{window}.instances.tsv")
        with open(path) as handle:
            for line in handle:
                name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
                name = name.replace("\\", "")
                head, _, local = name.partition("/")
                if local and head in partitions:
                    level, where = partitions[head], "partitions"
                else:
                    level, where, local, head = top.name, "top", name, top.name
                kind = classes[level].get(local, "other logic")
                part = group_of(kind, domains[level].get(local, ""))
                for key, value in ((part, float(internal) + float(switching)),
                                   ("SRAM leakage" if kind == "macros" else "leakage", float(leakage))):
                    entry = grouped.setdefault((head, key), {})
                    entry[window] = entry.get(window, 0.0) + value
                unit = local.split(".")[0] if "." in local else f"({kind})"
                group = re.sub(r"\[\d+\]|\$_\w+$", "", local)
                entry = table.setdefault((where, unit, kind, group), {})
                entry[window] = entry.get(window, 0.0) + float(total)
                entry["count"] = entry.get("count", 0) + (1 if window == windows[0] else 0)
    with open(os.path.join(out, "breakdown.tsv"), "w") as handle:
        handle.write("\t".join(["level", "unit", "class", "group", "cells"] + list(windows)) + "\n")
        for (where, unit, kind, group), entry in sorted(table.items()):
            handle.write("\t".join([where, unit, kind, group, str(entry["count"])] +
                                   [f"{entry.get(window, 0.0):.4e}" for window in windows]) + "\n")

    order = ["clock network, core_clk", "clock network, fab_clk", "registers, core_clk", "registers, fab_clk",
             "combinational logic", "leakage", "SRAMs", "SRAM leakage"]
    order += sorted({key for _, key in grouped} - set(order))
    heads = [top.name] + sorted(partitions)
    with open(os.path.join(out, "groups.tsv"), "w") as handle:
        handle.write("\t".join(["instance", "group"] + list(windows)) + "\n")
        for head in heads:
            for key in order:
                if (head, key) in grouped:
                    handle.write("\t".join([head, key] + [f"{grouped[(head, key)].get(window, 0.0):.6e}"
                                                         for window in windows]) + "\n")
    header = "".join(f"{window:>11}" for window in windows)
    print(f"by group, top's own cells, one partition (the first) and the block{'':9}{header}  (mW)")
    for key in order:
        for label, members in ((top.name, [top.name]), (heads[1] if len(heads) > 1 else "-", heads[1:2]),
                               ("block", heads)):
            values = [sum(grouped.get((head, key), {}).get(window, 0.0) for head in members) for window in windows]
            print(f"  {key:<26} {label:<14}{'':15}" + "".join(f"{1000 * value:11.3f}" for value in values))
    print(f"by instance, standard cells{'':32}{header}  (mW)")
    for head in heads:
        values = [sum(entry.get(window, 0.0) for (name, key), entry in grouped.items()
                      if name == head and not key.startswith("SRAM")) for window in windows]
        print(f"  {head:<56}" + "".join(f"{1000 * value:11.3f}" for value in values))

    def summed(key, kinds):
        sums = {}
        for fields, entry in table.items():
            if not kinds(fields[2]):
                continue
            total = sums.setdefault(key(fields), {"count": 0})
            for window in list(windows) + ["count"]:
                total[window] = total.get(window, 0) + entry.get(window, 0)
        return sorted(sums.items(), key=lambda item: -item[1][windows[0]])

    header = "".join(f"{window:>11}" for window in windows)
    cells = lambda kind: kind != "macros"
    flops = lambda kind: kind.startswith("flops")
    for title, key, kinds, rows in (("class", lambda fields: (fields[0], fields[2]), cells, 12),
                                    ("unit", lambda fields: (fields[0], fields[1]), cells, 12),
                                    ("register group", lambda fields: (fields[0], fields[3]), flops, 15)):
        print(f"by {title:<46}{'cells':>7}{header}  (mW, standard cells)")
        for (where, name), entry in summed(key, kinds)[:rows]:
            print(f"  {where:<10} {name[:38]:<38}{entry['count']:>7}" +
                  "".join(f"{1000 * entry[window]:11.3f}" for window in windows))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+", required=True, help="netlists of every level, top first")
    parser.add_argument("--routed", nargs="*", default=[], help="those of the netlists that are routed")
    parser.add_argument("--spef", nargs="*", default=[], help="parasitics of the routed netlists, in their order")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models for the simulator")
    parser.add_argument("--liberty", nargs="+", required=True, help="typical-corner Liberty of cells and macros")
    parser.add_argument("--out", required=True)
    parser.add_argument("--log", help="a workload log to take the windows from instead of a fresh run")
    parser.add_argument("--threads", type=int, default=4, help="threads of the power analysis")
    args = parser.parse_args()

    failures = []
    for path in args.netlist + args.models + args.liberty + args.spef:
        if not os.path.exists(os.path.join(ROOT, path)):
            failures.append(f"{path} does not exist")
    if len(args.spef) != len(args.routed):
        failures.append(f"{len(args.routed)} routed netlists but {len(args.spef)} SPEF files")
    if failures:
        for failure in failures:
            print(f"FAIL  inputs  {failure}")
        print("POWER FAIL")
        return 1
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)

    estimate = [path for path in args.netlist if path not in args.routed]
    if estimate:
        print(f"ESTIMATE  not on routed netlists: {', '.join(estimate)} not routed")
    print(f"netlists  {' '.join(args.netlist)}")
    print(f"spef      {' '.join(args.spef) or 'none, wires left out'}")
    netlists = [Netlist(os.path.join(ROOT, path)) for path in args.netlist]
    directions = cell_directions(args.models, netlists)

    # WORKLOAD RUN
    file_list = os.path.join(out, "files.f")
    with open(file_list, "w") as handle:
        for path in args.models + args.netlist + ["tb/xta_tb_pkg.sv", "tb/xta_tb.sv"]:
            handle.write(os.path.join(ROOT, path) + "\n")
    simulate = [os.path.join(ROOT, "tools", "sim_run.sh"), file_list, "xta_tb", "+test=workload"]
    log = args.log or os.path.join(out, "workload.log")
    if not args.log:
        run(simulate, log)
    with open(log) as handle:
        text = handle.read()
    if "BENCH PASS" not in text.splitlines():
        failures.append(f"workload run did not pass, see {log}")

    figures = dict(re.findall(r"^FIGURE (\w+) (\d+)$", text, re.M))
    windows = {}
    for window in WINDOWS:
        start = figures.get(f"{window}_start_ns")
        end = figures.get(f"{window}_end_ns")
        if start is None or end is None:
            failures.append(f"window {window} missing from the workload log")
        elif int(end) <= int(start):
            failures.append(f"window {window} from {start} to {end} ns is empty")
        else:
            windows[window] = (int(start), int(end))
            print(f"window    {window:<10} {start} to {end} ns")

    # ACTIVITY
    # The simulator writes SAIF names with escapes, which the power analysis
    # does not take apart, so they are written again without them.
    activities = []
    for window, (start, end) in windows.items():
        raw = os.path.join(out, f"{window}.raw.saif")
        plain = os.path.join(out, f"{window}.saif")
        for stale in (raw, plain):
            if os.path.exists(stale):
                os.remove(stale)
        status = run(simulate, os.path.join(out, f"{window}.log"),
                     {"ACTIVITY": raw, "ACTIVITY_FROM_PS": str(start * 1000), "ACTIVITY_UNTIL_PS": str(end * 1000)})
        duration = 0
        if os.path.exists(raw):
            with open(raw) as source, open(plain, "w") as target:
                for line in source:
                    match = re.match(r"\(DURATION (\d+)\)", line)
                    if match:
                        duration = int(match.group(1))
                    target.write(line.replace("\\", ""))
        if duration < 0.99 * (end - start) * 1000:
            failures.append(f"activity of window {window} covers {duration / 1000:.0f} of {end - start} ns (exit {status})")
        else:
            activities += [window, plain]

    # POWER
    powers = {}
    annotation = {}
    if activities:
        parasitics = []
        for netlist_path, spef in zip(args.routed, args.spef):
            level = netlists[args.netlist.index(netlist_path)]
            if level is netlists[0]:
                parasitics += ["-", spef]
            else:
                for instance in netlists[0].instances_of(level.name):
                    parasitics += [instance, spef]
        environment = {"POWER_LIBS": " ".join(args.liberty), "POWER_NETLISTS": " ".join(args.netlist),
                       "POWER_PARASITICS": " ".join(parasitics), "POWER_WINDOWS": " ".join(activities),
                       "POWER_OUT": out}
        power_log = os.path.join(out, "power.log")
        status = run(["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
                      os.path.join(ROOT, "scripts", "power_ratios.tcl")], power_log, environment)
        with open(power_log) as handle:
            report = handle.read()
        if status != 0:
            failures.append(f"power analysis ended with exit {status}, see {power_log}")
        read = re.findall(r"^spef ", report, re.M)
        if len(read) * 2 != len(parasitics):
            failures.append(f"{len(read)} of {len(parasitics) // 2} SPEF files read, see {power_log}")
        counts = re.findall(r"^saif\s+(\d+)\nunannotated\s+(\d+)", report, re.M)
        for window, (annotated, unannotated) in zip(activities[::2], counts):
            annotation[window] = int(annotated) / max(1, int(annotated) + int(unannotated))
        for window in activities[::2]:
            path = os.path.join(out, f"{window}.json")
            if not os.path.exists(path) or window not in annotation:
                failures.append(f"no power report for window {window}, see {power_log}")
                continue
            with open(path) as handle:
                groups = json.load(handle)
            total = groups["Total"]["total"]
            macros = groups["Macro"]["total"] + groups["Pad"]["total"]
            powers[window] = total - macros
            print(f"power     {window:<10} {1000 * powers[window]:8.3f} mW standard cells "
                  f"({1000 * macros:.3f} mW macros left out), {100 * annotation[window]:.1f}% of pins annotated")
            if annotation[window] < ANNOTATED_SHARE:
                failures.append(f"activity of window {window} reaches {100 * annotation[window]:.1f}% of pins, "
                                f"under {100 * ANNOTATED_SHARE:.0f}%")

    # RATIOS
    missed = False
    if "full_load" in powers and powers["full_load"] > 0:
        for window, target in TARGETS.items():
            if window not in powers:
                continue
            ratio = powers[window] / powers["full_load"]
            verdict = "PASS" if ratio <= target else "FAIL"
            print(f"{verdict}  {window} / full load = {100 * ratio:.1f}% (at most {100 * target:.0f}%)")
            missed = missed or ratio > target
    else:
        failures.append("no full-load power to compare with")

    # CONTRIBUTORS
    reported = [window for window in ("idle", "single", "full_load") if window in powers]
    if reported:
        try:
            breakdown(netlists, directions, out, reported)
        except (OSError, KeyError, ValueError) as error:
            failures.append(f"no breakdown by unit and class: {error}")

    for failure in failures:
        print(f"FAIL  {failure}")
    label = " (ESTIMATE)" if estimate else ""
    passed = not failures and not missed
    print(f"POWER {'PASS' if passed else 'FAIL'}{label}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
