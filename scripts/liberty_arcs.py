#!/usr/bin/env python3
"""Setup and hold arcs of a model's input pins at the tables' first entry (the sharpest slews)."""
import argparse
import fnmatch
import re
import sys


def arcs(path, pattern):
    text = open(path).read()
    found = {}
    for pin in re.finditer(r'pin\("([^"]+)"\)\s*\{(.*?)\n    \}', text, re.S):
        name, body = pin.groups()
        if not fnmatch.fnmatch(name, pattern):
            continue
        for timing in re.finditer(r"timing\(\)\s*\{(.*?)\n      \}", body, re.S):
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing.group(1))
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', timing.group(1))
            firsts = [re.search(r"-?\d+\.?\d*(?:e-?\d+)?", table) for table in re.findall(r"values\((.*?)\);", timing.group(1), re.S)]
            if not kind or not related or not firsts or None in firsts:
                sys.exit(f"FAIL  {path}: an arc of {name} could not be read")
            found.setdefault((kind.group(1), related.group(1)), []).append((name, max(float(first.group(0)) for first in firsts)))
    if not found:
        sys.exit(f"FAIL  {path}: no arc on a pin matching {pattern}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pins", required=True, help="pin pattern, such as adc_pair*")
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()
    for path in args.liberty:
        for (kind, related), pins in sorted(arcs(path, args.pins).items()):
            low = min(pins, key=lambda pin: pin[1])
            high = max(pins, key=lambda pin: pin[1])
            print(f"{path}  {kind:12s} {related:8s} {len(pins):4d} pins  {low[1]:7.3f} ({low[0]}) to {high[1]:7.3f} ({high[0]}) ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
