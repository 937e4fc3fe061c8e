#!/usr/bin/env python3
# Nets that the spare stage may reroute, and those it did

import re
import sys

if len(sys.argv) not in (4, 5):
    sys.exit("spare_routes: usage: spare_routes.py PLACES LEF START_DEF [AFTER_DEF]")
places_path, lef_path, start_path = sys.argv[1:4]
after_path = sys.argv[4] if len(sys.argv) == 5 else None


def fail(message):
    sys.exit(f"spare_routes: FAIL {message}")


# Spare boxes from the places file, in DEF units, with the cell widths that the LEF
# sizes give; the file gives the origin, the row height is that of every row
def read_boxes(path, widths):
    boxes = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "cell":
                name, master, x, y = words[1], words[2], int(words[3]), int(words[4])
                if master not in widths:
                    fail(f"no width for {master}")
                boxes.append((x, y, x + widths[master], y + 3780))
    if not boxes:
        fail(f"{path} lists no cell")
    return boxes


# Each net's routing text, by name
def read_nets(path):
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        fail(f"{path} has no NETS section")
    nets = {}
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match:
            if entry.strip():
                fail(f"cannot read the net '{entry.strip()[:80]}' of {path}")
            continue
        routed = entry.find("+ ROUTED")
        nets[match.group(1)] = entry[routed:].strip() if routed >= 0 else ""
    return nets


# Boxes of the Metal1 and Metal2 wires and of the vias onto them in a net's routing
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)|(\S+)")


def low_shapes(routing):
    shapes = []
    for statement in re.split(r"\+ ROUTED|\bNEW\b", routing):
        words = statement.split()
        if not words:
            continue
        layer = words[0]
        low = layer in ("Metal1", "Metal2")
        last = None
        for match in POINT.finditer(statement[len(layer) + statement.find(layer):]):
            if match.group(1) is not None:
                x = last[0] if match.group(1) == "*" else int(match.group(1))
                y = last[1] if match.group(2) == "*" else int(match.group(2))
                if low and last is not None:
                    shapes.append((min(last[0], x) - 200, min(last[1], y) - 200, max(last[0], x) + 200,
                                   max(last[1], y) + 200))
                last = (x, y)
            else:
                word = match.group(3)
                if last is not None and (word.startswith("Via1") or word.startswith("Via2") or word.startswith("via1")
                                         or word.startswith("via2")):
                    shapes.append((last[0] - 300, last[1] - 300, last[0] + 300, last[1] + 300))
                if word == "RECT" or word == "VIRTUAL":
                    break
    return shapes


# Cell widths from the LEF, in DEF units of 1,000 a micron
lef_widths = {}
macro = None
with open(lef_path) as handle:
    for line in handle:
        words = line.split()
        if words and words[0] == "MACRO":
            macro = words[1]
        elif macro and words and words[0] == "SIZE":
            lef_widths[macro] = round(float(words[1]) * 1000)
boxes = sorted(read_boxes(places_path, lef_widths))
start = read_nets(start_path)

if after_path is None:
    # Bin the boxes by x for the search
    bins = {}
    for box in boxes:
        for column in range(box[0] // 20000, box[2] // 20000 + 1):
            bins.setdefault(column, []).append(box)
    crossing = []
    for name, routing in start.items():
        hit = False
        for x1, y1, x2, y2 in low_shapes(routing):
            for column in range(x1 // 20000, x2 // 20000 + 1):
                for bx1, by1, bx2, by2 in bins.get(column, ()):
                    if x1 < bx2 and x2 > bx1 and y1 < by2 and y2 > by1:
                        hit = True
                        break
                if hit:
                    break
            if hit:
                break
        if hit:
            crossing.append(name)
    print(f"spare_routes: ceiling {len(crossing)} nets of {len(start)} cross the {len(boxes)} spares' boxes on Metal1 or Metal2")
    for name in sorted(crossing):
        print(f"spare_routes: crossing {name}")
else:
    after = read_nets(after_path)
    missing = [name for name in start if name not in after]
    if missing:
        fail(f"{len(missing)} nets of the start are missing after the stage, the first {missing[0]}")
    changed = sorted(name for name, routing in start.items() if after[name] != routing)
    new = sorted(name for name in after if name not in start)
    print(f"spare_routes: rerouted {len(changed)} nets of {len(start)}; {len(new)} new nets")
    for name in changed:
        print(f"spare_routes: rerouted {name}")
