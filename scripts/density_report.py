"""Reads a run of the kit's density deck and judges every rule.

Each rule of the deck must have run and be read back: a global rule gives
the layer's density from the deck's table, a window rule the number of
windows beyond its limit and the worst of them, and a slit rule its number
of plates. A maximum that is exceeded fails. A minimum that is missed fails
unless it is named in --fill-rules, the rules that the integration notes
leave to the chip's fill. A missing report, an unknown rule or category, an
unreadable marker and a deck that did not finish also fail.

Usage: python3 density_report.py --cell CELL --fill-rules "RULE ..."
           [--deck-status N] [--summary FILE] RUN_DIR DECK_LOG
"""

import argparse
import json
import pathlib
import re
import sys
import xml.etree.ElementTree as ElementTree

LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2", "LBE"]

# RULES OF THE DECK
# name: (layer, kind, side, limit key, window key)
RULES = {
    "AFil.g": ("Activ", "global", "min", "AFil_g", None),
    "AFil.g1": ("Activ", "global", "max", "AFil_g1", None),
    "AFil.g2": ("Activ", "window", "min", "AFil_g2", "AFil_g_w"),
    "AFil.g3": ("Activ", "window", "max", "AFil_g3", "AFil_g_w"),
    "GFil.g": ("GatPoly", "global", "min", "GFil_g", None),
    "M1.j": ("Metal1", "global", "min", "M1_j", None),
    "M1.k": ("Metal1", "global", "max", "M1_k", None),
}
for number in range(2, 6):
    RULES["M%d.j" % number] = ("Metal%d" % number, "global", "min", "Mn_j", None)
    RULES["M%d.k" % number] = ("Metal%d" % number, "global", "max", "Mn_k", None)
for number in range(1, 6):
    RULES["M%dFil.h" % number] = ("Metal%d" % number, "window", "min", "MFil_h", "MFil_h_w")
    RULES["M%dFil.k" % number] = ("Metal%d" % number, "window", "max", "MFil_k", "MFil_h_w")
RULES.update({
    "TM1.c": ("TopMetal1", "global", "min", "TM1_c", None),
    "TM1.d": ("TopMetal1", "global", "max", "TM1_d", None),
    "TM2.c": ("TopMetal2", "global", "min", "TM2_c", None),
    "TM2.d": ("TopMetal2", "global", "max", "TM2_d", None),
    "LBE.i": ("LBE", "global", "max", "LBE_i", None),
})
for abbreviation, layer in (("M1", "Metal1"), ("M2", "Metal2"), ("M3", "Metal3"), ("M4", "Metal4"),
                            ("M5", "Metal5"), ("TM1", "TopMetal1"), ("TM2", "TopMetal2")):
    RULES["Slt.i_" + abbreviation] = (layer, "slit", "min", "Slt_i", "Slt_i_w")

# A global figure and its marker may differ in the last printed digit.
TOLERANCE = 0.01


def fail(message):
    sys.exit("FAIL density: %s" % message)


def kit_rules(deck_log):
    """Limits as the deck loaded them, its defaults overridden by the kit's values."""
    default = re.search(r"Loaded default DRC rules values from (\S+)", deck_log)
    if not default:
        fail("the deck's log does not name its rule values")
    rules = json.loads(pathlib.Path(default.group(1)).read_text())["drc_rules"]
    tech = re.search(r"Loaded TECH DRC rules values from (\S+)", deck_log)
    if tech:
        rules.update(json.loads(pathlib.Path(tech.group(1)).read_text()).get("drc_rules", {}))
    return rules


def densities(deck_log):
    table = {}
    for layer, value, limits in re.findall(r": (\w+)\s+Density % =\s*([0-9.]+)%\s*(\[[^\]]*\])?", deck_log):
        table[layer] = (float(value), limits)
    missing = [layer for layer in LAYERS if layer not in table]
    if missing:
        fail("the deck's density table has no line for %s" % ", ".join(missing))
    return table


def markers(report):
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        fail("%s can't be read: %s" % (report, error))
    items = root.find("items")
    if items is None:
        fail("%s has no items section" % report)
    found = {}
    for item in items.findall("item"):
        category = item.findtext("category", default="").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        ratio = None
        for text in values:
            match = re.search(r"ratio_percent\s*:\s*([0-9.]+)", text)
            if match:
                ratio = float(match.group(1))
        found.setdefault(category, []).append(ratio)
    return found


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--fill-rules", default="")
    parser.add_argument("--deck-status", type=int, default=None)
    parser.add_argument("--summary")
    parser.add_argument("run_dir")
    parser.add_argument("runner_log")
    arguments = parser.parse_args()

    fill_rules = arguments.fill_rules.split()
    unknown = [rule for rule in fill_rules if rule not in RULES]
    if unknown:
        fail("--fill-rules names rules that the deck does not have: %s" % " ".join(unknown))
    fill_maxima = [rule for rule in fill_rules if RULES[rule][2] == "max"]
    if fill_maxima:
        fail("a maximum can't be left to the chip's fill: %s" % " ".join(fill_maxima))

    # INPUTS
    folder = pathlib.Path(arguments.run_dir)
    runner = pathlib.Path(arguments.runner_log)
    if not runner.is_file():
        fail("no log %s" % runner)
    runner_text = runner.read_text(errors="replace")
    if re.search(r"Traceback|generated an exception|CalledProcessError", runner_text):
        fail("the deck crashed, see %s" % runner)
    # The runner exits 1 when any rule has markers, which the judgement below
    # expects, so only other codes fail here.
    if arguments.deck_status not in (None, 0, 1):
        fail("the deck exited with %d, see %s" % (arguments.deck_status, runner))
    logs = sorted(folder.glob("*_density.log"))
    reports = sorted(folder.glob("*_density.lyrdb"))
    if len(logs) != 1 or len(reports) != 1:
        fail("%s holds %d density logs and %d reports, one of each expected" % (folder, len(logs), len(reports)))
    deck_log = logs[0].read_text(errors="replace")
    if not re.search(r"KLayout DRC run for density table completed", deck_log):
        fail("the deck did not finish, see %s" % logs[0])
    if re.search(r"\bERROR\b|Error reading", deck_log):
        fail("the deck reports an error, see %s" % logs[0])

    # RULES THAT RAN
    executed = re.findall(r"Executing rule (\S+)", deck_log)
    strange = sorted(set(executed) - set(RULES))
    if strange:
        fail("the deck ran rules that this script can't read: %s" % " ".join(strange))
    not_run = [rule for rule in RULES if rule not in executed]
    if not_run:
        fail("these rules did not run: %s" % " ".join(not_run))

    limits = kit_rules(deck_log)
    table = densities(deck_log)
    found = markers(reports[0])
    strange = sorted(set(found) - set(RULES))
    if strange:
        fail("the report holds categories that this script can't read: %s" % " ".join(strange))
    violated = re.search(r"Violated rules are : \{([^}]*)\}", runner_text)
    if violated:
        named = set(re.findall(r"'([^']+)'", violated.group(1)))
        if named != set(found):
            fail("the runner names %s, the report %s" % (sorted(named), sorted(found)))

    # JUDGEMENT
    lines = []
    failures = []
    left = []
    for rule, (layer, kind, side, limit_key, window_key) in RULES.items():
        if limit_key not in limits:
            fail("no value %s for rule %s" % (limit_key, rule))
        limit = 100.0 * float(limits[limit_key])
        window = float(limits[window_key]) if window_key else None
        marks = found.get(rule, [])
        if kind == "global":
            measured = table[layer][0]
            beyond = measured < limit if side == "min" else measured > limit
            if len(marks) > 1 or any(ratio is None for ratio in marks):
                fail("%s has an unreadable or repeated marker" % rule)
            if marks and abs(marks[0] - measured) > TOLERANCE:
                fail("%s marks %.3f%%, the table gives %.2f%%" % (rule, marks[0], measured))
            if bool(marks) != beyond and abs(measured - limit) > TOLERANCE:
                fail("%s has %d markers at %.2f%% against %.2f%%" % (rule, len(marks), measured, limit))
            figure = "%.2f%%" % measured
            description = "global %s" % side
        elif kind == "window":
            if any(ratio is None for ratio in marks):
                fail("%s has a marker without its density" % rule)
            if marks:
                worst = min(marks) if side == "min" else max(marks)
                figure = "%d windows, %s %.2f%%" % (len(marks), "lowest" if side == "min" else "highest", worst)
            else:
                figure = "no window beyond"
            description = "%g um window %s" % (window, side)
        else:
            figure = "%d plates" % len(marks) if marks else "no plate short"
            description = "slits in %g um plates" % window
        if not marks:
            result = "pass"
        elif side == "max":
            result = "FAIL, over the maximum"
            failures.append(rule)
        elif rule in fill_rules:
            result = "missed, left to the chip's fill"
            left.append(rule)
        else:
            result = "FAIL, missed and not left to the chip's fill"
            failures.append(rule)
        lines.append("%-10s %-10s %-26s %8s  %-26s %s" % (rule, layer, description, "%.2f%%" % limit, figure, result))

    header = "%-10s %-10s %-26s %8s  %-26s %s" % ("rule", "layer", "kind", "limit", "measured", "result")
    lines.insert(0, header)
    if failures:
        lines.append("FAIL density %s: %s" % (arguments.cell, " ".join(failures)))
    else:
        lines.append("PASS density %s: every maximum met, %d minimums left to the chip's fill (%s)"
                     % (arguments.cell, len(left), " ".join(left) or "none"))
    text = "\n".join(lines)
    print(text)
    if arguments.summary:
        pathlib.Path(arguments.summary).write_text(text + "\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
