#!/usr/bin/env python3
# Layout against its abstract

import re
import sys

import klayout.db as db

if len(sys.argv) != 3:
    sys.exit("usage: gds_pins.py BLOCK.gds BLOCK.lef")
gds_file, lef_file = sys.argv[1:]

# GDS layer numbers of the kit's routing layers, with the pin and label datatypes
layers = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
pin_datatype = 2
label_datatype = 25
outline_layer = (189, 4)


def microns(value):
    return round(float(value) * 1000)


# Read the macro's size and every pin rectangle from the abstract
with open(lef_file) as lef:
    text = lef.read()
macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S)
if not macro:
    sys.exit(f"views: FAIL {lef_file} holds no macro")
name, body = macro.groups()
size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", body, re.M)
origin = re.search(r"^\s*ORIGIN ([-0-9.]+) ([-0-9.]+) ;", body, re.M)
if not size or (origin and (microns(origin.group(1)), microns(origin.group(2))) != (0, 0)):
    sys.exit(f"views: FAIL {lef_file}: no SIZE, or an ORIGIN other than 0 0")
pins = {}
for pin, pin_body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", body, re.M | re.S):
    use = re.search(r"^\s*USE (\w+)", pin_body, re.M)
    rectangles = []
    layer = None
    for line in pin_body.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            if layer not in layers:
                sys.exit(f"views: FAIL {lef_file}: pin {pin} has a rectangle on {layer}")
            rectangles.append((layer, *(microns(value) for value in words[1:5])))
    if not rectangles:
        sys.exit(f"views: FAIL {lef_file}: pin {pin} has no rectangle")
    pins[pin] = (use.group(1) if use else "SIGNAL", rectangles)

# Read the layout's top cell
layout = db.Layout()
layout.read(gds_file)
if len(layout.top_cells()) != 1 or layout.top_cell().name != name:
    sys.exit(f"views: FAIL {gds_file} has top cells {[cell.name for cell in layout.top_cells()]}, not {name} alone")
top = layout.top_cell()
failures = []


def shapes(layer, datatype):
    index = layout.find_layer(layer, datatype)
    return [] if index is None else list(top.shapes(index).each())


# Compare the outline
outline = [shape.box for shape in shapes(*outline_layer) if shape.is_box()]
expected = db.Box(0, 0, microns(size.group(1)), microns(size.group(2)))
if outline != [expected]:
    failures.append(f"outline {outline} on {outline_layer[0]}/{outline_layer[1]}, abstract {expected}")
if not top.bbox().inside(expected):
    failures.append(f"layout {top.bbox()} reaches outside the outline {expected}")
index = layout.find_layer(layers["TopMetal2"], 0)
if index is not None and not top.bbox_per_layer(index).empty():
    failures.append("the layout draws on TopMetal2")

# Match every pin rectangle with a pin shape, and every signal pin with its label
drawn = {}
for layer, number in layers.items():
    for shape in shapes(number, pin_datatype):
        if shape.is_box():
            drawn[(layer, shape.box.left, shape.box.bottom, shape.box.right, shape.box.top)] = shape
labels = {}
for layer, number in layers.items():
    for shape in shapes(number, label_datatype):
        if shape.is_text():
            labels.setdefault(shape.text.string, []).append((layer, shape.text.x, shape.text.y))
matched = set()
for pin, (use, rectangles) in sorted(pins.items()):
    for rectangle in rectangles:
        if rectangle not in drawn:
            failures.append(f"pin {pin}: no pin shape at {rectangle[0]} {[value / 1000 for value in rectangle[1:]]}")
        matched.add(rectangle)
    inside = [label for label in labels.get(pin, []) if any(
        label[0] == layer and left <= label[1] <= right and bottom <= label[2] <= top_edge
        for layer, left, bottom, right, top_edge in rectangles)]
    if not inside:
        failures.append(f"pin {pin}: no label on its shapes")
extra = sorted(set(drawn) - matched)
if extra:
    failures.append(f"{len(extra)} pin shapes of the layout are not in the abstract, first {extra[0]}")

signal_pins = sum(1 for use, rectangles in pins.values() if use not in ("POWER", "GROUND"))
shapes_compared = sum(len(rectangles) for use, rectangles in pins.values())
print(f"views: {gds_file} against {lef_file}: outline {expected.width() / 1000:.2f} x {expected.height() / 1000:.2f} um,"
      f" {signal_pins} signal pins and {len(pins) - signal_pins} supply pins, {shapes_compared} pin shapes compared")
for failure in failures[:20]:
    print(f"views: FAIL {failure}")
if failures:
    sys.exit(f"views: FAIL {len(failures)} differences between {gds_file} and {lef_file}")
print(f"views: PASS the layout's outline, pin shapes, layers and labels match the abstract")
