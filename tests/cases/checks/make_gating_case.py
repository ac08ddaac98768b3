#!/usr/bin/env python3
import re
import sys

# The gating case: the top's routed netlist with the enable of the first
# partition's configuration gate tied high, so that the gate has no check.
source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()
pattern = re.compile(r"(\\g_channel\[0\]\.u_config_gate\.u_cell\s*\(\s*\.GATE\()([^)]*)\)")
text, count = pattern.subn(r"\g<1>1'b1)", text)
if count != 1:
    sys.exit(f"FAIL  {source} holds {count} enables of g_channel[0].u_config_gate")
with open(target, "w") as handle:
    handle.write(text)
