"""Judges the markers of the stricter antenna deck.

The copy of the kit's deck must carry every run-time edit, the deck must
have run every rule to the end, and every marker must be read with its
ratio and the kit's own diode flag. A net marked by Ant.b stands when its
ratio is at most --stand-ratio and the kit's deck finds a diode on it, so
that only the layers below the diode's are counted against it. Every other
marker fails: a higher ratio, a net without any diode, a via marker (Ant.d)
and any marker of the rules that give no ratio.

Usage: python3 antenna_strict.py --deck DECK --stand-ratio RATIO
           [--deck-status N] [--listing FILE] REPORT LOG
"""

import argparse
import pathlib
import re
import sys
import xml.etree.ElementTree as ElementTree

EDITS = {
    "put('has_diode', 0)": "every net is judged against the limit without a diode",
    '{ "d" => diode, var =>': "each layer's ratio sees the diodes joined so far",
    "area(d) > 0.16 ? 0 : area(#{var})": "a layer counts until a diode is joined",
    "put('kit_diode', area(d) > 0.16 ? 1 : 0)": "the kit's own diode flag is kept",
}

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
METAL_SUMS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
VIA_SUMS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]

RATIOS = {}
RATIOS.update({"Ant.b_" + metal: total for metal, total in zip(METALS, METAL_SUMS)})
RATIOS.update({"Ant.d_" + via: total for via, total in zip(VIAS, VIA_SUMS)})
RULES = (["Ant.a", "Ant.c"] + ["Ant.%s_%s" % (kind, metal) for metal in METALS for kind in "be"]
         + ["Ant.%s_%s" % (kind, via) for via in VIAS for kind in "df"] + ["Ant.g", "Ant.h", "Ant.i"])


def fail(message):
    sys.exit("FAIL antenna_strict: %s" % message)


def read_markers(report):
    try:
        root = ElementTree.parse(report).getroot()
    except (ElementTree.ParseError, OSError) as error:
        fail("%s can't be read: %s" % (report, error))
    limits = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        description = category.findtext("description") or ""
        match = re.search(r"=\s*([0-9]+(?:\.[0-9]+)?)\.?$", description.strip())
        if name and match:
            limits[name] = float(match.group(1))
    items = root.find("items")
    if items is None:
        fail("%s has no items section" % report)
    markers = []
    for item in items.findall("item"):
        category = item.findtext("category", default="").strip("'")
        cell = item.findtext("cell", default="?")
        shape = None
        values = {}
        for value in item.iter("value"):
            text = value.text or ""
            tagged = re.match(r"\[#(\w+)\] float: (\S+)$", text)
            if tagged:
                values[tagged.group(1)] = float(tagged.group(2))
            elif text.startswith(("polygon: ", "box: ", "edge-pair: ", "edge: ")):
                shape = text
            else:
                fail("%s: a marker of %s holds a value that can't be read: %s" % (report, category, text))
        if shape is None:
            fail("%s: a marker of %s has no shape" % (report, category))
        markers.append((category, cell, shape, values))
    return limits, markers


def place(shape):
    numbers = [float(number) for number in re.findall(r"-?[0-9.]+", shape.split(":", 1)[1])]
    xs, ys = numbers[0::2], numbers[1::2]
    return "(%.2f, %.2f)" % (min(xs), min(ys))


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--deck", required=True)
    parser.add_argument("--stand-ratio", type=float, required=True)
    parser.add_argument("--deck-status", type=int, default=0)
    parser.add_argument("--listing")
    parser.add_argument("report")
    parser.add_argument("log")
    arguments = parser.parse_args()

    # DECK AND RUN
    deck = pathlib.Path(arguments.deck)
    if not deck.is_file():
        fail("no deck %s" % deck)
    text = deck.read_text()
    for edit, purpose in EDITS.items():
        if text.count(edit) != 1:
            fail("the deck's copy lacks the edit by which %s (%s)" % (purpose, edit))
    if arguments.deck_status == 124:
        fail("the deck ran out of time")
    if arguments.deck_status != 0:
        fail("the deck exited with %d, see %s" % (arguments.deck_status, arguments.log))
    log = pathlib.Path(arguments.log)
    if not log.is_file():
        fail("no log %s" % log)
    log_text = log.read_text(errors="replace")
    if re.search(r"\bERROR\b|\bError\b", log_text):
        fail("the deck reports an error, see %s" % log)
    executed = set(re.findall(r"Executing (?:rule )?(Ant\.\w+)", log_text))
    missing = [rule for rule in RULES if rule not in executed]
    if missing:
        fail("these rules did not run: %s" % " ".join(missing))
    strange = sorted(executed - set(RULES))
    if strange:
        fail("the deck ran rules that this script can't read: %s" % " ".join(strange))

    # MARKERS
    limits, markers = read_markers(arguments.report)
    standing = {}
    failing = {}
    for category, cell, shape, values in markers:
        key = (cell, shape)
        if category not in RULES:
            fail("the report holds a category that this script can't read: %s" % category)
        if category.startswith("Ant.b_"):
            if RATIOS[category] not in values or "kit_diode" not in values:
                fail("a marker of %s has no ratio or diode flag" % category)
            ratio = values[RATIOS[category]]
            diode = values["kit_diode"] == 1
            if category not in limits:
                fail("the report gives no limit for %s" % category)
            if ratio <= arguments.stand_ratio and diode:
                verdict = "stands, within %g and joined to a diode above" % arguments.stand_ratio
                target = standing
            elif not diode:
                verdict = "FAIL, no diode on the net, so the kit's rule fails too"
                target = failing
            else:
                verdict = "FAIL, over %g" % arguments.stand_ratio
                target = failing
        elif category.startswith("Ant.d_"):
            if RATIOS[category] not in values:
                fail("a marker of %s has no ratio" % category)
            ratio = values[RATIOS[category]]
            diode = values.get("kit_diode") == 1
            verdict = "FAIL, no allowance on vias"
            target = failing
        else:
            ratio = None
            diode = values.get("kit_diode") == 1
            verdict = "FAIL, a rule without a ratio"
            target = failing
        previous = target.get(key)
        if previous is None or (ratio is not None and (previous[1] is None or ratio > previous[1])):
            target[key] = (category, ratio, diode, verdict)

    # A net that fails at one layer fails, whatever its other layers show.
    for key in failing:
        standing.pop(key, None)

    lines = []
    for title, table in (("stand", standing), ("fail", failing)):
        for (cell, shape), (category, ratio, diode, verdict) in sorted(
                table.items(), key=lambda entry: -(entry[1][1] or 1e9)):
            figure = "%.1f" % ratio if ratio is not None else "-"
            lines.append("%-5s %-17s ratio %7s  gate at %-22s in %-16s %s"
                         % (title, category, figure, place(shape), cell, verdict))
    if arguments.listing:
        pathlib.Path(arguments.listing).write_text("\n".join(lines) + "\n")
    for line in lines[:40]:
        print(line)
    if len(lines) > 40:
        print("... %d more in %s" % (len(lines) - 40, arguments.listing or "the listing"))
    worst = max([ratio for _, ratio, _, _ in standing.values()] or [0.0])
    summary = "%d markers, %d gates: %d stand (worst ratio %.1f), %d fail" % (
        len(markers), len(standing) + len(failing), len(standing), worst, len(failing))
    if failing:
        print("FAIL antenna_strict: %s" % summary)
        sys.exit(1)
    print("PASS antenna_strict: %s" % summary)


if __name__ == "__main__":
    main()
