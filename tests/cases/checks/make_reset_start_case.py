#!/usr/bin/env python3
# tests/cases/checks/make_reset_start_case.py NETLIST FORCED_LIST OUT
import re
import sys

netlist, forced, out = sys.argv[1:4]

gates = {}
for line in open(forced):
    if line.startswith('#') or not line.strip():
        continue
    gate, _, _, test_enable = line.rstrip('\n').split('\t')
    gates[gate] = test_enable

text = open(netlist).read()
tie = re.search(r'sg13g2_tielo\s+\S+\s*\(\s*\.L_LO\((\S+?)\)', text)
if not tie or not gates:
    sys.exit(f'{netlist}: no tie-low cell, or no forced gate in {forced}')

count = 0
for gate, test_enable in gates.items():
    pattern = re.compile(r'(sg13g2_slgcp_1 ' + re.escape(gate) + r' \((?:(?!\);).)*?\.SCE\()' +
                         re.escape(test_enable) + r'\)', re.S)
    text, found = pattern.subn(r'\g<1>' + tie.group(1) + ')', text)
    count += found
if count != len(gates):
    sys.exit(f'{netlist}: {count} of {len(gates)} forced gates found')
open(out, 'w').write(text)
print(f'{out}: test enable of {count} gates of synthesis tied low again')
