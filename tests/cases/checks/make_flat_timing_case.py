# python3 tests/cases/checks/make_flat_timing_case.py SOURCE OUT [BUFFERS]
# The chain goes between the top's register and u_channel0.cfg_valid, so the
# flat run has to find a negative setup slack across the partition boundary.
import re
import sys

source, out = sys.argv[1], sys.argv[2]
buffers = int(sys.argv[3]) if len(sys.argv) > 3 else 80
text = open(source).read()

instance = re.search(r"\bxta_channel\s+u_channel0\s*\((.*?)\);", text, re.S)
if not instance:
    sys.exit(f"{source} has no instance u_channel0")
pin = re.search(r"\.cfg_valid\s*\(\s*(\\\S+\s|[\w\[\]]+)\s*\)", instance.group(1))
if not pin:
    sys.exit("u_channel0.cfg_valid is not connected")
net = pin.group(1).strip()

names = [f"flat_case_chain_{index}" for index in range(buffers)]
wires = "".join(f" wire {name};\n" for name in names)
cells = ""
for index, name in enumerate(names):
    driver = net + " " if index == 0 else names[index - 1]
    cells += f" sg13g2_buf_1 flat_case_buffer_{index} (.A({driver}), .X({name}));\n"

start, end = instance.span(1)
body = text[start:end]
body = body[: pin.start()] + f".cfg_valid({names[-1]})" + body[pin.end():]
text = text[:start] + body + text[end:]
at = text.index("\nendmodule")
text = text[:at] + "\n" + wires + cells + text[at + 1:]
open(out, "w").write(text)
print(f"{out}: u_channel0.cfg_valid driven from {net} through {buffers} buffers")
