#!/usr/bin/env python3
import re
import sys

source, out = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

# GATE CLOSED IN SHIFT
# The first clock gate has both enables tied low, so the flops behind it hold
# while the others shift. The chains still look whole in the netlist. The
# functional enable is tied too, because some gates are enabled in shift by
# their own logic.
gate = re.search(r"sg13g2_slgcp_1 (\S+) +\((.*?)\);", text, re.S)
body = re.sub(r"\.(SCE|GATE)\([^)]*\)", r".\1(1'b0)", gate.group(2))
with open(f"{out}/channel_scan_gate.v", "w") as handle:
    handle.write(text[:gate.start(2)] + body + text[gate.end(2):])
print(f"channel_scan_gate.v: enables of {gate.group(1)} tied low")

# FLOP BYPASSED
# A scan flop takes the scan data of the flop ahead of it, which drops that
# flop from its chain.
flops = list(re.finditer(r"sg13g2_sdfrbpq_\d (\S+) +\((.*?)\);", text, re.S))
scan_data = {}
for flop in flops:
    q = re.search(r"\.Q\(([^)]*)\)", flop.group(2)).group(1).strip()
    scan_data[q] = flop
for flop in flops[len(flops) // 2:]:
    feed = re.search(r"\.SCD\(([^)]*)\)", flop.group(2)).group(1).strip()
    if feed in scan_data:
        ahead = scan_data[feed]
        ahead_feed = re.search(r"\.SCD\(([^)]*)\)", ahead.group(2)).group(1).strip()
        body = flop.group(2).replace(f".SCD({feed}", f".SCD({ahead_feed}", 1)
        with open(f"{out}/channel_scan_bypass.v", "w") as handle:
            handle.write(text[:flop.start(2)] + body + text[flop.end(2):])
        print(f"channel_scan_bypass.v: {flop.group(1)} takes the scan data of {ahead.group(1)}")
        break
else:
    sys.exit("no scan flop fed straight from another")
