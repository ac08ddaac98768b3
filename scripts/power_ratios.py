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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+", required=True, help="netlists of every level, top first")
    parser.add_argument("--routed", nargs="*", default=[], help="those of the netlists that are routed")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models for the simulator")
    parser.add_argument("--liberty", nargs="+", required=True, help="typical-corner Liberty of cells and macros")
    parser.add_argument("--out", required=True)
    parser.add_argument("--log", help="a workload log to take the windows from instead of a fresh run")
    args = parser.parse_args()

    failures = []
    for path in args.netlist + args.models + args.liberty:
        if not os.path.exists(os.path.join(ROOT, path)):
            failures.append(f"{path} does not exist")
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
        environment = {"POWER_LIBS": " ".join(args.liberty), "POWER_NETLISTS": " ".join(args.netlist),
                       "POWER_WINDOWS": " ".join(activities), "POWER_OUT": out}
        power_log = os.path.join(out, "power.log")
        status = run(["sta", "-no_init", "-no_splash", "-threads", "2", "-exit",
                      os.path.join(ROOT, "scripts", "power_ratios.tcl")], power_log, environment)
        with open(power_log) as handle:
            report = handle.read()
        if status != 0:
            failures.append(f"power analysis ended with exit {status}, see {power_log}")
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

    for failure in failures:
        print(f"FAIL  {failure}")
    label = " (ESTIMATE)" if estimate else ""
    passed = not failures and not missed
    print(f"POWER {'PASS' if passed else 'FAIL'}{label}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
