#!/usr/bin/env python3
"""Compare the pins of a macro in two LEF files: names, direction, use and shapes."""
import argparse
import json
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


# A pin table written by --write stands in for a released LEF.
def read_reference(path, macro):
    if not path.endswith(".json"):
        return read_pins(path, macro)
    table = json.load(open(path))
    if table.get("macro") != macro or not table.get("pins"):
        sys.exit(f"FAIL  {path}: no pins of {macro}")
    return {name: (pin[0], pin[1], sorted((shape[0], shape[1], tuple(shape[2])) for shape in pin[2]))
            for name, pin in table["pins"].items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="a LEF file, or a pin table written by --write")
    parser.add_argument("candidate", nargs="?")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--write", help="write the reference's pins as a table and compare nothing")
    parser.add_argument("--source", default="", help="what the table was written from, kept in it")
    args = parser.parse_args()
    reference = read_reference(args.reference, args.macro)
    if args.write:
        table = {"generator": "scripts/compare_lef_pins.py --write", "source": args.source,
                 "macro": args.macro, "pins": reference}
        pins = ",\n".join(f" {json.dumps(name)}: {json.dumps(pin)}" for name, pin in sorted(reference.items()))
        head = {key: value for key, value in table.items() if key != "pins"}
        with open(args.write, "w") as handle:
            handle.write(json.dumps(head)[:-1] + ', "pins": {\n' + pins + "\n}}\n")
        print(f"pins  {len(reference)} pins of {args.macro} written to {args.write}")
        return 0
    if not args.candidate:
        sys.exit("FAIL  pins  no candidate LEF given")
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
