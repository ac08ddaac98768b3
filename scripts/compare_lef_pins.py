#!/usr/bin/env python3
"""Compare the pins of a macro in two LEF files: names, direction, use and shapes."""
import argparse
import re
import sys


def read_pins(path, macro):
    text = open(path).read()
    found = re.search(r"^MACRO\s+%s\s*$(.*?)^END\s+%s\s*$" % (re.escape(macro), re.escape(macro)), text, re.S | re.M)
    if not found:
        sys.exit(f"FAIL  {path}: no MACRO {macro}")
    pins = {}
    for block in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", found.group(1), re.S | re.M):
        name, body = block.groups()
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON"):
                shapes.append((layer, words[0], tuple(round(float(value), 4) for value in words[1:] if value != "MASK")))
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else None, sorted(shapes))
    if not pins:
        sys.exit(f"FAIL  {path}: MACRO {macro} has no pins")
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--macro", required=True)
    args = parser.parse_args()
    reference = read_pins(args.reference, args.macro)
    candidate = read_pins(args.candidate, args.macro)
    faults = []
    for name in sorted(set(reference) | set(candidate)):
        if name not in candidate:
            faults.append(f"{name} missing")
        elif name not in reference:
            faults.append(f"{name} added")
        elif reference[name] != candidate[name]:
            what = [label for label, old, new in zip(("direction", "use", "shapes"), reference[name], candidate[name]) if old != new]
            faults.append(f"{name} differs in {', '.join(what)}")
    shapes = sum(len(pin[2]) for pin in reference.values())
    if faults:
        for fault in faults[:20]:
            print(f"FAIL  pins  {fault}")
        print(f"FAIL  pins  {len(faults)} of {len(reference)} pins of {args.macro} differ")
        return 1
    print(f"pins  {len(reference)} pins of {args.macro} with {shapes} shapes, identical in both LEF files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
