"""Counts the kit deck's DRC markers in a run folder and fails on any.

Reads every .lyrdb report of the folder and lists each rule with markers.
It fails when the folder holds no report, when fewer rule tables ran than
expected (one log each), when a report can't be parsed, when a log shows an
error, or when any marker is found.

Usage: python3 drc_count.py RUN_DIR EXPECTED_TABLES
"""

import collections
import pathlib
import sys
import xml.etree.ElementTree as ElementTree


def main(argv):
    if len(argv) < 2:
        sys.exit(__doc__)
    folder = pathlib.Path(argv[1])
    if len(argv) != 3:
        sys.exit(__doc__)
    expected = int(argv[2])
    reports = sorted(folder.glob("*.lyrdb"))
    if not reports:
        sys.exit("FAIL drc: no report in %s" % folder)
    tables = [log for log in folder.glob("*.log") if not log.name.startswith("drc_run_")]
    if len(tables) < expected:
        sys.exit("FAIL drc: %d rule tables ran in %s, %d expected" % (len(tables), folder, expected))
    problems = []
    for log in sorted(folder.glob("*.log")):
        text = log.read_text(errors="replace")
        if "ERROR" in text or "Traceback" in text:
            problems.append("%s reports an error" % log.name)
    markers = collections.Counter()
    for report in reports:
        try:
            root = ElementTree.parse(report).getroot()
        except ElementTree.ParseError as error:
            problems.append("%s can't be read: %s" % (report.name, error))
            continue
        items = root.find("items")
        if items is None:
            problems.append("%s has no items section" % report.name)
            continue
        for item in items.findall("item"):
            category = item.findtext("category", default="?").strip("'")
            markers[category] += 1
    for rule, count in sorted(markers.items()):
        print("marker %-20s %d" % (rule, count))
    for problem in problems:
        print("FAIL drc: %s" % problem)
    total = sum(markers.values())
    if problems or total:
        sys.exit("FAIL drc: %d markers in %d reports, %d problems" % (total, len(reports), len(problems)))
    print("PASS drc: 0 markers in %d reports from %d rule tables" % (len(reports), len(tables)))


if __name__ == "__main__":
    main(sys.argv)
