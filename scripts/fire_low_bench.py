#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

BENCH_FILES = ["xta_tb_pkg.sv", "xta_tb.sv", "xta_tb_checks.sv"]
ERROR_LINE = re.compile(r"%Error|^ERROR:|Assertion failed|BENCH FAIL")


def scratch_design(base, rtl, bench_dir, plusargs):
    design = json.loads(json.dumps(base))
    design["files"] = [rtl]
    design["bench"]["files"] = [f"{bench_dir}/{name}" for name in BENCH_FILES]
    design["bench"]["plusargs"] = plusargs
    return design


def scratch_config(config_text, design_path):
    lines = config_text.splitlines()
    found = [i for i, line in enumerate(lines) if line.startswith("design = ")]
    if len(found) != 1:
        sys.exit("check-fire-low-bench: no single design line in the sign-off configuration")
    lines[found[0]] = f'design = "{design_path}"'
    return "\n".join(lines) + "\n"


def first_error(log):
    if not log.is_file():
        return None
    for line in log.read_text(errors="replace").splitlines():
        if ERROR_LINE.search(line):
            return line.strip()
    return None


def judge(name, folder, plusargs, expect_fail):
    """Returns the rows of one pairing and the number of wrong verdicts."""
    report = folder / "signoff" / "report.json"
    if not report.is_file():
        print(f"{name}: no report at {report}")
        return [], 1
    try:
        bench = json.loads(report.read_text())["checks"]["bench"]
    except (KeyError, ValueError) as error:
        print(f"{name}: no bench check in {report} ({error})")
        return [], 1
    items = {item["name"]: item for item in bench.get("items", [])}
    rows = []
    wrong = 0
    for entry in plusargs:
        run = ",".join(word.lstrip("+") for word in entry.split())
        item = items.get(f"run/{run}")
        log = folder / "signoff" / "bench" / f"run.{run}.log"
        expected = "fail" if run in expect_fail else "pass"
        if item is None:
            rows.append((name, run, expected, "missing", "no item in the report"))
            wrong += 1
            continue
        got = item.get("status")
        message = first_error(log) if got != "pass" else item.get("text", "")
        verdict = "ok"
        if got != expected:
            verdict = "WRONG"
        elif expected == "fail" and not (message and ("FIRE_LOW" in message or "pulse_fire" in message)):
            verdict = "WRONG (failed for another reason)"
        if verdict != "ok":
            wrong += 1
        rows.append((name, run, expected, got, f"{verdict}: {message}"))
    return rows, wrong


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", default="signoff/xta_top_fire_low.toml")
    parser.add_argument("--design", default="designs/xta_top_fire_low.json")
    parser.add_argument("--release-design", default="design.json")
    parser.add_argument("--release-rtl", default="rtl/*.sv")
    parser.add_argument("--patched-rtl", default="build/fire_low/src/rtl/*.sv")
    parser.add_argument("--release-bench", default="tb")
    parser.add_argument("--patched-bench", default="build/fire_low/src/tb")
    parser.add_argument("--changed", nargs="+", required=True, help="runs that must fail on the release RTL")
    parser.add_argument("--out", default="build/fire_low_bench")
    parser.add_argument("--signoff", default="signoff")
    parser.add_argument("--jobs", default="4")
    args = parser.parse_args()

    base = json.loads(Path(args.design).read_text())
    release = json.loads(Path(args.release_design).read_text())
    config_text = Path(args.config).read_text()
    out = Path(args.out)

    # The patched bench on the release RTL, and the release bench on the patched RTL
    pairings = [
        ("release RTL, patched bench", "release_rtl", args.release_rtl, args.patched_bench,
         base["bench"]["plusargs"], set(args.changed)),
        ("patched RTL, release bench", "patched_rtl", args.patched_rtl, args.release_bench,
         release["bench"]["plusargs"], set()),
    ]
    for run in args.changed:
        if f"+{run.replace(',', ' +')}" not in base["bench"]["plusargs"]:
            sys.exit(f"check-fire-low-bench: changed run {run} is not in {args.design}")

    rows = []
    wrong = 0
    for name, tag, rtl, bench_dir, plusargs, expect_fail in pairings:
        folder = out / tag
        folder.mkdir(parents=True, exist_ok=True)
        design_path = folder / "design.json"
        config_path = folder / "config.toml"
        design_path.write_text(json.dumps(scratch_design(base, rtl, bench_dir, plusargs), indent=2) + "\n")
        config_path.write_text(scratch_config(config_text, design_path.as_posix()))
        (folder / "signoff" / "report.json").unlink(missing_ok=True)
        command = [args.signoff, "run", config_path.as_posix(), "-j", args.jobs, "--only", "bench",
                   "--out", (folder / "signoff").as_posix()]
        print(f"{name}: {' '.join(command)}", flush=True)
        with open(folder / "signoff.log", "w") as log:
            subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
        pairing_rows, pairing_wrong = judge(name, folder, plusargs, expect_fail)
        rows += pairing_rows
        wrong += pairing_wrong

    for row in rows:
        print("%-28s %-20s expected %-4s got %-7s %s" % row)
    right = len(rows) - sum(1 for row in rows if not row[4].startswith("ok"))
    print(f"fire-low bench: {right} passed, {wrong} failed")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
