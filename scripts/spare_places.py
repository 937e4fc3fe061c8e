#!/usr/bin/env python3
# Places of the spare cells on a final DEF

import hashlib
import math
import re
import sys
import tomllib

if len(sys.argv) < 6:
    sys.exit("spare_places: usage: spare_places.py PLAN DEF OUTPUT TITLE LEF...")
plan_path, def_path, output_path, title = sys.argv[1:5]
lef_paths = sys.argv[5:]


def fail(message):
    sys.exit(f"spare_places: FAIL {message}")


with open(plan_path, "rb") as handle:
    plan = tomllib.load(handle)
for key in ("mix", "tie", "group", "region"):
    if key not in plan:
        fail(f"{plan_path} has no [{key}]")

# Cell sizes and input pins from the LEFs
sizes = {}
inputs = {}
outputs = {}
for path in lef_paths:
    macro = pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                inputs[macro] = []
                outputs[macro] = []
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                direction = words[1].rstrip(";")
                if direction == "INPUT":
                    inputs[macro].append(pin)
                elif direction == "OUTPUT":
                    outputs[macro].append(pin)
            elif macro and pin and words[0] == "USE" and words[1].rstrip(";") in ("POWER", "GROUND"):
                for table in (inputs, outputs):
                    if pin in table[macro]:
                        table[macro].remove(pin)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
tie_master = plan["tie"]["master"]
tie_fanout = int(plan["tie"]["fanout"])
for master in list(plan["mix"]) + [tie_master]:
    if master not in sizes:
        fail(f"no LEF gives the cell {master}")
if len(outputs[tie_master]) != 1:
    fail(f"the tie cell {tie_master} has {len(outputs[tie_master])} outputs, not one")

# The DEF's units, rows, cells and placement blockages
with open(def_path, "rb") as handle:
    raw = handle.read()
checksum = hashlib.sha256(raw).hexdigest()[:12]
text = raw.decode()
match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
if not match:
    fail(f"{def_path} has no units")
units = int(match.group(1))
rows = []
for match in re.finditer(r"^ROW (\S+) \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
    name, x, y, orient, count, step = match.groups()
    rows.append({"name": name, "x": int(x), "y": int(y), "orient": orient, "count": int(count), "step": int(step)})
if not rows:
    fail(f"{def_path} has no rows")
section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
if not section:
    fail(f"{def_path} has no components")
taken = []
for entry in section.group(1).split(";"):
    match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", entry, re.S)
    if not match:
        if entry.strip():
            fail(f"cannot read the component '{entry.strip()[:80]}'")
        continue
    name, master, x, y, orient = match.groups()
    if master.startswith("sg13g2_fill_"):
        continue
    if master not in sizes:
        fail(f"no LEF gives the cell {master} of {name}")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    taken.append((int(x), int(y), int(x) + round(width * units), int(y) + round(height * units)))
section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
if section:
    for match in re.finditer(r"- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1)):
        taken.append(tuple(int(value) for value in match.groups()))

# Free site runs of each row, as lists of [first, last) site indices
row_height = round(sizes[tie_master][1] * units)
free = []
for row in rows:
    top = row["y"] + row_height
    spans = []
    for x1, y1, x2, y2 in taken:
        if y1 < top and y2 > row["y"] and x2 > row["x"] and x1 < row["x"] + row["count"] * row["step"]:
            first = max(0, (x1 - row["x"]) // row["step"])
            last = min(row["count"], -(-(x2 - row["x"]) // row["step"]))
            spans.append((first, last))
    spans.sort()
    runs = []
    start = 0
    for first, last in spans:
        if first > start:
            runs.append([start, first])
        start = max(start, last)
    if start < row["count"]:
        runs.append([start, row["count"]])
    free.append(runs)


# Take the free place nearest a point for a cell of a width in sites
def take_place(px, py, sites, spread):
    best = None
    for index, row in enumerate(rows):
        dy = abs(row["y"] + row_height / 2 - py)
        if dy > spread:
            continue
        for run in free[index]:
            if run[1] - run[0] < sites:
                continue
            wanted = round((px - row["x"]) / row["step"] - sites / 2)
            first = min(max(wanted, run[0]), run[1] - sites)
            distance = abs(row["x"] + (first + sites / 2) * row["step"] - px) + dy
            if best is None or distance < best[0]:
                best = (distance, index, first)
    if best is None or best[0] > spread:
        return None
    distance, index, first = best
    row = rows[index]
    for run in list(free[index]):
        if run[0] <= first and first + sites <= run[1]:
            free[index].remove(run)
            if run[0] < first:
                free[index].append([run[0], first])
            if first + sites < run[1]:
                free[index].append([first + sites, run[1]])
            break
    free[index].sort()
    return row["x"] + first * row["step"], row["y"], row["orient"], distance


# Group points on each region's grid
spread = float(plan["group"]["spread"]) * units
mix = [(master, int(count)) for master, count in plan["mix"].items()]
mix.sort(key=lambda item: -sizes[item[0]][0])
source = "/".join(def_path.split("/")[-2:])
lines = [f"# {title}, written by scripts/spare_places.py from {source}, DEF {checksum},"]
lines.append("# and flow/spare_plan.toml; make release-1-5-places writes it again and compares. Do not edit.")
lines.append("# region NAME X0 Y0 X1 Y1 REACH (um); group NAME REGION X Y (um);"
             " cell NAME MASTER X Y ORIENT GROUP (DEF units); tie CELL PIN HOLDER")
groups = []
for region in plan["region"]:
    x0, y0, x1, y1 = region["box"]
    lines.append(f"region {region['name']} {x0:.2f} {y0:.2f} {x1:.2f} {y1:.2f} {float(region['reach']):.1f}")
    for column in range(int(region["columns"])):
        for row in range(int(region["rows"])):
            x = x0 + (x1 - x0) * (2 * column + 1) / (2 * region["columns"])
            y = y0 + (y1 - y0) * (2 * row + 1) / (2 * region["rows"])
            groups.append((region["name"], x, y))

# Place each group's cells and hold each input with the group's tie cells
cells = 0
area = 0.0
farthest = 0.0
counts = {}
windows = []
for number, (region, x, y) in enumerate(groups):
    group = f"g{number:03d}"
    # Sum the free area in a 30 by 30 um window around the point, before the group takes any
    window = 0.0
    for index, row in enumerate(rows):
        if abs(row["y"] + row_height / 2 - y * units) <= 15 * units:
            for first, last in free[index]:
                left = max(row["x"] + first * row["step"], (x - 15) * units)
                right = min(row["x"] + last * row["step"], (x + 15) * units)
                if right > left:
                    window += (right - left) * row_height / units / units
    windows.append(window)
    lines.append(f"group {group} {region} {x:.2f} {y:.2f}")
    loads = []
    names = []
    for master, count in mix:
        kind = master.removeprefix("sg13g2_")
        for index in range(count):
            names.append((f"spare_{group}_{kind}_{index}", master))
    holders = math.ceil(sum(len(inputs[master]) for _, master in names) / tie_fanout)
    placed = {}
    for name, master in names:
        sites = round(sizes[master][0] * units / rows[0]["step"])
        place = take_place(x * units, y * units, sites, spread)
        if place is None:
            fail(f"no free place within {plan['group']['spread']} um of group {group} at ({x:.2f}, {y:.2f}) um for {name}")
        placed[name] = (master, place)
        loads += [(name, pin, place[0] + sizes[master][0] * units / 2, place[1]) for pin in inputs[master]]
    # Hold the inputs in bands of the tie fanout from west to east, and put each tie cell on
    # the free place nearest the middle of its inputs
    loads.sort(key=lambda load: (load[2], load[3]))
    ties = []
    for index in range(holders):
        name = f"spare_{group}_hold_{index}"
        band = loads[index * tie_fanout:(index + 1) * tie_fanout]
        mx = sum(load[2] for load in band) / len(band)
        my = sum(load[3] for load in band) / len(band) + sizes[tie_master][1] * units / 2
        sites = round(sizes[tie_master][0] * units / rows[0]["step"])
        place = take_place(mx, my, sites, spread)
        if place is None:
            fail(f"no free place within {plan['group']['spread']} um of the inputs of {name}")
        placed[name] = (tie_master, place)
        ties += [(load[0], load[1], name) for load in band]
    for name, (master, (px, py, orient, distance)) in placed.items():
        distance = abs(px + sizes[master][0] * units / 2 - x * units) + abs(py + sizes[master][1] * units / 2 - y * units)
        farthest = max(farthest, distance / units)
        lines.append(f"cell {name} {master} {px} {py} {orient} {group}")
        counts[master] = counts.get(master, 0) + 1
        cells += 1
        area += sizes[master][0] * sizes[master][1]
    for name, pin, holder in ties:
        lines.append(f"tie {name} {pin} {holder}")

with open(output_path, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"spare_places: {len(groups)} groups, {cells} cells, {area:.1f} um2, from DEF {checksum}")
for master in sorted(counts):
    print(f"spare_places: {counts[master]:5d} {master}")
windows.sort()
print(f"spare_places: free area in a 30 by 30 um window around a point: {windows[0]:.0f} um2 at least, median"
      f" {windows[len(windows) // 2]:.0f} um2, {sum(window < area / len(groups) for window in windows)} windows under a"
      f" group's {area / len(groups):.0f} um2")
print(f"spare_places: the farthest cell stands {farthest:.2f} um from its group's point; wrote {output_path}")
