# python3 tests/cases/checks/make_reset_fire_case.py SOURCE OUT [BIT]
# The cell that drives pulse_fire[BIT] becomes a tie cell of the same name,
# so no path from core_rst_n reaches that bit.
import re
import sys

source, out = sys.argv[1], sys.argv[2]
bit = int(sys.argv[3]) if len(sys.argv) > 3 else 2
text = open(source).read()

port = re.escape(f"pulse_fire[{bit}]")
driver = re.search(r"\n\s*(\w+)\s+(\\\S+\s|\w+)\s*\(([^;]*?\.X\s*\(\s*" + port + r"\s*\)[^;]*)\);", text)
if not driver:
    sys.exit(f"{source} has no cell driving pulse_fire[{bit}] on its X pin")
cell, name = driver.group(1), driver.group(2).strip()

start, end = driver.span()
text = text[:start] + f"\n sg13g2_tiel {name} (.L_LO(pulse_fire[{bit}]));" + text[end:]
open(out, "w").write(text)
print(f"{out}: {cell} {name} replaced by a tie cell on pulse_fire[{bit}]")
