#!/usr/bin/env python3
# Marks of a metal-only fix on a layout picture: a box round each taken spare and the new nets' wires

import re
import sys

if len(sys.argv) != 5:
    sys.exit("fix_marks: usage: fix_marks.py DEF FIX WIDTH MARKS")
def_path, fix_path, width, marks_path = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]
with open(def_path) as handle:
    text = handle.read()
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
if not die:
    sys.exit(f"fix_marks: FAIL no DIEAREA in {def_path}")
x0, y0, x1, y1 = map(int, die.groups())
scale = width / (x1 - x0)
height = round((y1 - y0) * scale)


def pixel(x, y):
    return (x - x0) * scale, height - (y - y0) * scale


# Taken spares and their places
spares = []
with open(fix_path) as handle:
    for line in handle:
        words = line.split()
        if words and words[0] == "spare":
            spares.append(words[1])
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
marks = []
for name in spares:
    match = re.search(r"^\s*- " + re.escape(name) + r" \S+ .*?\+ (?:PLACED|FIXED) \( (\d+) (\d+) \)", components, re.M)
    if not match:
        sys.exit(f"fix_marks: FAIL the DEF places no {name}")
    left, top = pixel(int(match.group(1)), int(match.group(2)))
    marks.append(f"rectangle {left - 5:.0f},{top - 5:.0f} {left + 5:.0f},{top + 5:.0f}")

# Wire segments of the new nets, each net's route drawn as lines
nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
lines = 0
for entry in nets.split(";"):
    match = re.match(r"\s*-\s+(fix_\S+)", entry)
    if not match:
        continue
    routed = entry.find("+ ROUTED")
    if routed < 0:
        sys.exit(f"fix_marks: FAIL the new net {match.group(1)} is not routed")
    for statement in re.split(r"\+ ROUTED|\bNEW\b", entry[routed:]):
        last = None
        for point in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement):
            x = last[0] if point.group(1) == "*" else int(point.group(1))
            y = last[1] if point.group(2) == "*" else int(point.group(2))
            if last is not None and (x, y) != last:
                a, b = pixel(*last), pixel(x, y)
                marks.append(f"line {a[0]:.1f},{a[1]:.1f} {b[0]:.1f},{b[1]:.1f}")
                lines += 1
            last = (x, y)
if lines == 0:
    sys.exit("fix_marks: FAIL no wire of a new net in the DEF")
with open(marks_path, "w") as handle:
    handle.write("\n".join(marks) + "\n")
print(f"fix_marks: {len(spares)} spares and {lines} wire segments of the new nets marked in {marks_path}")
