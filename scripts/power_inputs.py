#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LANE_BITS = 12
ANNOTATED_SHARE = 0.95
BENCH_TOLERANCE = 0.001         # relative, against the power run's own idle figure
REST_TOLERANCE = 1e-6           # W, power that moves outside the input cone
GROUPS = (("buffers", "input wires and buffers"), ("comparators", "comparators"),
          ("registers", "other (data pins of the first registers)"))


def activity_case(text):
    match = re.fullmatch(r"(\d*\.?\d+):(\d+)(?:-(\d+))?", text)
    if not match:
        raise argparse.ArgumentTypeError(f"{text} is not DENSITY:FIRST-LAST")
    density = float(match.group(1))
    first = int(match.group(2))
    last = int(match.group(3) or first)
    if not 0 < density <= 1 or first > last or last >= LANE_BITS:
        raise argparse.ArgumentTypeError(f"{text}: density must be over 0 and at most 1, bits within 0-{LANE_BITS - 1}")
    return density, first, last


def standard_cells(fields):
    total, macros, pads = (float(value) for value in fields)
    return total - macros - pads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+", required=True, help="netlists of every level, top first")
    parser.add_argument("--routed", nargs="*", default=[], help="those of the netlists that are routed")
    parser.add_argument("--spef", nargs="*", default=[], help="parasitics of the routed netlists, in their order")
    parser.add_argument("--liberty", nargs="+", required=True, help="typical-corner Liberty of cells and macros")
    parser.add_argument("--run", required=True, help="folder of the power run whose idle SAIF is used")
    parser.add_argument("--ports", default="adc_pair*", help="input ports that take the activity")
    parser.add_argument("--activity", type=activity_case, action="append", required=True,
                        help="DENSITY:FIRST-LAST, toggles per core_clk cycle on those bits of every 12-bit lane")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    # INPUTS
    failures = []
    run = os.path.join(ROOT, args.run)
    needed = {name: os.path.join(run, name) for name in ("workload.log", "idle.saif", "idle.json", "full_load.json")}
    for path in args.netlist + args.liberty + args.spef + list(needed.values()):
        if not os.path.exists(os.path.join(ROOT, path)):
            failures.append(f"inputs  {path} does not exist")
    if len(args.spef) != len(args.routed):
        failures.append(f"inputs  {len(args.routed)} routed netlists but {len(args.spef)} SPEF files")
    if failures:
        for failure in failures:
            print(f"FAIL  {failure}")
        print("POWER INPUTS FAIL")
        return 1
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    for stale in os.listdir(out):
        if stale.endswith((".json", ".tsv", ".log")):
            os.remove(os.path.join(out, stale))

    estimate = [path for path in args.netlist if path not in args.routed]
    if estimate:
        print(f"ESTIMATE  not on routed netlists: {', '.join(estimate)} not routed")
    with open(needed["workload.log"]) as handle:
        figures = dict(re.findall(r"^FIGURE (\w+) (\d+)$", handle.read(), re.M))
    if "idle_start_ns" not in figures or "idle_end_ns" not in figures:
        failures.append(f"inputs  no idle window in {needed['workload.log']}")
    print(f"run       {args.run}, idle window {figures.get('idle_start_ns', '?')} to {figures.get('idle_end_ns', '?')} ns")
    print(f"netlists  {' '.join(args.netlist)}")
    print(f"spef      {' '.join(args.spef) or 'none, wires left out'}")

    # POWER ANALYSIS
    cases = {}
    for density, first, last in args.activity:
        name = f"density{density:g}_bits{first}-{last}"
        cases[name] = (density, first, last)
    with open(os.path.join(ROOT, args.netlist[0])) as handle:
        top = handle.read()
    parasitics = []
    for netlist, spef in zip(args.routed, args.spef):
        if netlist == args.netlist[0]:
            parasitics += ["-", spef]
            continue
        with open(os.path.join(ROOT, netlist)) as handle:
            module = re.search(r"^module\s+(\w+)", handle.read(), re.M).group(1)
        for instance in re.findall(rf"^\s*{module}\s+(\S+)\s*\(", top, re.M):
            parasitics += [instance, spef]
    environment = {"POWER_LIBS": " ".join(args.liberty), "POWER_NETLISTS": " ".join(args.netlist),
                   "POWER_PARASITICS": " ".join(parasitics), "POWER_ACTIVITY": needed["idle.saif"],
                   "POWER_PORTS": args.ports, "POWER_LANE_BITS": str(LANE_BITS), "POWER_OUT": out,
                   "POWER_CASES": " ".join(f"{name} {density} {first} {last}"
                                           for name, (density, first, last) in cases.items())}
    log = os.path.join(out, "power_inputs.log")
    with open(log, "w") as handle:
        status = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
                                 os.path.join(ROOT, "scripts", "power_inputs.tcl")], stdout=handle,
                                stderr=subprocess.STDOUT, cwd=ROOT, env={**os.environ, **environment}).returncode
    with open(log) as handle:
        report = handle.read()
    if status != 0:
        failures.append(f"analysis  ended with exit {status}, see {log}")
    if "POWER INPUTS written" not in report.splitlines():
        failures.append(f"analysis  did not finish, see {log}")
    read = re.findall(r"^spef ", report, re.M)
    if len(read) * 2 != len(parasitics):
        failures.append(f"analysis  {len(read)} of {len(parasitics) // 2} SPEF files read, see {log}")

    # BENCH IDLE
    bench = None
    bench_total = None
    match = re.search(r"^saif\s+(\d+)\nunannotated\s+(\d+)", report, re.M)
    if match:
        share = int(match.group(1)) / max(1, int(match.group(1)) + int(match.group(2)))
        if share < ANNOTATED_SHARE:
            failures.append(f"activity  SAIF reaches {100 * share:.1f}% of pins, under {100 * ANNOTATED_SHARE:.0f}%")
    else:
        failures.append(f"activity  no SAIF annotation report, see {log}")
    match = re.search(r"^power bench (\S+) (\S+) (\S+)$", report, re.M)
    if match:
        bench_total = float(match.group(1))
        bench = standard_cells(match.groups())
        with open(needed["idle.json"]) as handle:
            groups = json.load(handle)
        recorded = groups["Total"]["total"] - groups["Macro"]["total"] - groups["Pad"]["total"]
        print(f"bench     idle {1000 * bench:.3f} mW standard cells (the power run gave {1000 * recorded:.3f} mW)")
        if abs(bench - recorded) > BENCH_TOLERANCE * recorded:
            failures.append(f"bench  idle of {1000 * bench:.3f} mW is not the power run's {1000 * recorded:.3f} mW, "
                            "so its SAIF is not of these netlists")
    else:
        failures.append(f"bench  no idle power, see {log}")
    with open(needed["full_load.json"]) as handle:
        groups = json.load(handle)
    full_load = groups["Total"]["total"] - groups["Macro"]["total"] - groups["Pad"]["total"]

    # INPUT CONE
    match = re.search(r"^ports (\d+)$", report, re.M)
    ports = int(match.group(1)) if match else 0
    print(f"ports     {ports} input ports match {args.ports}")
    if ports == 0:
        failures.append(f"ports  no input port matches {args.ports}")
    match = re.search(r"^cone (\d+) cells (\d+) register inputs$", report, re.M)
    if match:
        print(f"cone      {match.group(1)} cells, ending at {match.group(2)} register data pins")
    cells = {}
    cone = os.path.join(out, "cone.tsv")
    if os.path.exists(cone):
        with open(cone) as handle:
            for line in handle:
                name, cell, group, *powers = line.rstrip("\n").split("\t")
                cells[name] = (cell, group, [float(value) for value in powers])
    if ports and not cells:
        failures.append(f"cone  no cells behind {args.ports}, see {log}")

    # CASES
    rows = []
    column = 0
    for name, (density, first, last) in cases.items():
        print(f"case      {density:g} toggles per core_clk cycle, duty 0.5, bits {first}-{last} of every lane")
        selected = re.search(rf"^case {name} ports (\d+)$", report, re.M)
        pins = re.search(rf"^case {name} pins (\d+) switching (\d+)$", report, re.M)
        wires = re.search(rf"^case {name} port_wires (\S+)$", report, re.M)
        power = re.search(rf"^power {name} (\S+) (\S+) (\S+)$", report, re.M)
        restored = re.search(rf"^restored {name} (\S+)$", report, re.M)
        column += 1 if power else 0
        if not selected or int(selected.group(1)) == 0:
            failures.append(f"case {name}  no port takes the activity")
            continue
        if not pins or int(pins.group(2)) == 0:
            failures.append(f"case {name}  no pin behind the ports switches")
            continue
        if not power or not wires or bench is None or not os.path.exists(os.path.join(out, f"{name}.json")):
            failures.append(f"case {name}  no power report, see {log}")
            continue
        if not restored or abs(float(restored.group(1)) - bench_total) > REST_TOLERANCE:
            failures.append(f"case {name}  the bench activity was not restored before the case")
        idle = standard_cells(power.groups())
        extra = idle - bench
        print(f"  {selected.group(1)} ports, {pins.group(1)} pins released from the SAIF, {pins.group(2)} of them switch")
        print(f"  idle {1000 * idle:.3f} mW against the bench's {1000 * bench:.3f} mW, {1000 * extra:+.3f} mW "
              f"({100 * extra / bench:+.1f}%), idle / full load {100 * idle / full_load:.1f}% "
              f"against {100 * bench / full_load:.1f}%")
        counted = 0.0
        for group, label in GROUPS:
            members = [values for _, kind, values in cells.values() if kind == group]
            if any(len(values) <= column for values in members):
                failures.append(f"case {name}  cone power missing for {label}, see {cone}")
                continue
            change = sum(values[column] - values[0] for values in members)
            counted += change
            share = 100 * change / extra if extra else 0.0
            print(f"    {label:<44}{len(members):>6} cells {1000 * change:8.3f} mW {share:6.1f}%")
            rows.append((name, label, len(members), change))
        rest = extra - counted
        print(f"    {'rest of the block':<44}{'':>12} {1000 * rest:8.3f} mW")
        print(f"    {'port wires (converter drivers, not counted)':<44}{'':>12} "
              f"{1000 * float(wires.group(1)):8.3f} mW")
        rows.append((name, "rest of the block", 0, rest))
        if abs(rest) > REST_TOLERANCE:
            failures.append(f"case {name}  {1000 * rest:.4f} mW moved outside the input cone")

    with open(os.path.join(out, "power_inputs.tsv"), "w") as handle:
        handle.write("case\tgroup\tcells\textra_W\n")
        for name, label, count, change in rows:
            handle.write(f"{name}\t{label}\t{count}\t{change:.6e}\n")

    for failure in failures:
        print(f"FAIL  {failure}")
    label = " (ESTIMATE)" if estimate else ""
    print(f"POWER INPUTS {'FAIL' if failures else 'PASS'}{label}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
