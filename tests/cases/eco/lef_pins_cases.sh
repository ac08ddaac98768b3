#!/bin/bash
# Faulty copies of a LEF for scripts/compare_lef_pins.py: one pin's first
# shape moved by 0.1 um, and one pin taken out. Each must fail against the
# reference, a LEF or pin table, by default the LEF itself.
set -euo pipefail
lef=$1
work=$2
reference=${3:-$1}
mkdir -p "$work"
python3 - "$lef" "$work" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
pin = re.search(r"^\s*PIN\s+(pulse_fire\S*)\s*$", text, re.M)
rect = re.compile(r"\bRECT\s+(-?[\d.]+)").search(text, pin.end())
moved = text[:rect.start(1)] + f"{float(rect.group(1)) + 0.1:.3f}" + text[rect.end(1):]
open(f"{sys.argv[2]}/moved.lef", "w").write(moved)
block = re.compile(r"^\s*PIN\s+%s\s*$.*?^\s*END\s+%s\s*$\n" % (re.escape(pin.group(1)), re.escape(pin.group(1))), re.S | re.M)
open(f"{sys.argv[2]}/missing.lef", "w").write(block.sub("", text, count=1))
PY
failed=0
for case in moved missing; do
    if python3 scripts/compare_lef_pins.py "$reference" "$work/$case.lef" --macro xta_top > "$work/$case.log" 2>&1; then
        echo "$case: the pin comparison passed on a faulty LEF"
        failed=1
    else
        echo "$case: failed as expected: $(tail -1 "$work/$case.log")"
    fi
done
exit $failed
