"""Count the nets whose wiring differs between two DEF files of one design.

Usage: python3 scripts/eco_wires.py START.def CHANGED.def NETS.txt

NETS.txt lists the nets that the change touched, one a line. Each net's
wiring is read as the set of its routing statements, so the order in which
a writer puts them does not count. Prints the touched nets, the other nets
whose wiring or pins differ, the wire length that moved, and whether the
special nets are the same. Exits 2 when a file cannot be read or parsed.
"""
import re
import sys

ROUTING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.S | re.M)
    if not match:
        sys.exit(f"ERROR: {path} has no {name} section")
    return match.group(1)


def unescape(name):
    return name.replace("\\", "")


def read_nets(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"ERROR: {path}: {error}")
    nets = {}
    for chunk in re.split(r"^\s*- ", section(text, "NETS", path), flags=re.M)[1:]:
        tokens = chunk.replace(";", " ; ").split()
        if not tokens or tokens[-1] != ";":
            sys.exit(f"ERROR: {path}: a net does not end with ';': {chunk[:80]}")
        name = unescape(tokens[0])
        pins, segments, current = set(), set(), None
        index = 1
        while index < len(tokens) and tokens[index] == "(":
            pins.add((unescape(tokens[index + 1]), tokens[index + 2]))
            index += 4
        kind = None
        for token in tokens[index:]:
            if token in ("+", ";") or token == "NEW":
                if current:
                    segments.add(" ".join(current))
                current = None
                if token == "NEW":
                    current = [kind]
                continue
            if current is None and token in ROUTING:
                kind = token
                current = [kind]
                continue
            if current is not None:
                current.append(token)
        nets[name] = (pins, segments)
    special = section(text, "SPECIALNETS", path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        sys.exit(f"ERROR: {path} gives no UNITS DISTANCE MICRONS")
    return nets, special, int(units.group(1))


def length(segments):
    total = 0
    for segment in segments:
        points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", segment)
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            try:
                total += abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))
            except ValueError:
                sys.exit(f"ERROR: unparsed points in '{segment}'")
            x0, y0 = x1, y1
    return total


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    before, special_before, units = read_nets(sys.argv[1])
    after, special_after, _ = read_nets(sys.argv[2])
    try:
        touched = {unescape(line.strip()) for line in open(sys.argv[3]) if line.strip()}
    except OSError as error:
        sys.exit(f"ERROR: {sys.argv[3]}: {error}")

    rewired, repinned, moved = [], [], 0
    for name in sorted(set(before) | set(after)):
        if name in touched:
            continue
        if name not in before or name not in after:
            repinned.append(f"{name} ({'new' if name not in before else 'gone'})")
            continue
        (pins_before, wires_before), (pins_after, wires_after) = before[name], after[name]
        if pins_before != pins_after:
            repinned.append(name)
        if wires_before != wires_after:
            changed = len(wires_before ^ wires_after)
            rewired.append((name, changed))
            moved += length(wires_before - wires_after) + length(wires_after - wires_before)

    for name in sorted(touched):
        old = before.get(name, (set(), set()))
        new = after.get(name, (set(), set()))
        print(f"touched {name}: {len(old[0])} -> {len(new[0])} pins, "
              f"{len(old[1])} -> {len(new[1])} routing statements")
    print(f"touched nets: {len(touched)}")
    for name, changed in rewired[:40]:
        print(f"rewired {name}: {changed} routing statements differ")
    print(f"other nets with changed wiring: {len(rewired)} of {len(after) - len(touched)}, "
          f"{moved / units:.1f} um of wire taken off or added")
    for name in repinned:
        print(f"other net with changed pins: {name}")
    print(f"other nets with changed pins: {len(repinned)}")
    print(f"special nets: {'same' if special_before == special_after else 'DIFFER'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
