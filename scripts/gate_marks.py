#!/usr/bin/env python3
# Marks of the clock gates on a layout picture: a box round each gate, new gates apart from the older ones

import re
import sys

if len(sys.argv) != 7:
    sys.exit("gate_marks: usage: gate_marks.py DEF CELL WIDTH 'X0 Y0 X1 Y1' OLD_PATTERN MARKS")
def_path, cell, width, area, old_pattern, marks_path = sys.argv[1:]
width = int(width)
with open(def_path) as handle:
    text = handle.read()
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
if not die or not components:
    sys.exit(f"gate_marks: FAIL no DIEAREA or COMPONENTS in {def_path}")
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
x0, y0, x1, y1 = (round(float(value) * units) for value in area.split())
scale = width / (x1 - x0)
height = round((y1 - y0) * scale)

# Find every gate and its place
marks = {"old": [], "new": []}
for match in re.finditer(r"^\s*- (\S+) " + re.escape(cell) + r" .*?\+ (?:PLACED|FIXED) \( (\d+) (\d+) \)",
                         components.group(1), re.M):
    name = match.group(1).replace("\\", "")
    left = (int(match.group(2)) - x0) * scale
    top = height - (int(match.group(3)) - y0) * scale
    if not (0 <= left <= width and 0 <= top <= height):
        continue
    kind = "old" if re.match(old_pattern, name) else "new"
    marks[kind].append(f"rectangle {left - 10:.0f},{top - 10:.0f} {left + 10:.0f},{top + 10:.0f}")
if not marks["new"]:
    sys.exit(f"gate_marks: FAIL no new {cell} in {def_path}")
with open(marks_path, "w") as handle:
    for kind in ("old", "new"):
        handle.writelines(f"{kind} {mark}\n" for mark in marks[kind])
print(f"gate_marks: {len(marks['new'])} new and {len(marks['old'])} older gates in the area marked in {marks_path}")
