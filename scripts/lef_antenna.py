#!/usr/bin/env python3
# Antenna areas of the abstract

import re
import sys

if len(sys.argv) < 5:
    sys.exit("usage: lef_antenna.py ABSTRACT.lef CELL_PINS.tsv OUT.lef CELL.lef...")
abstract_file, antenna_file, output_file = sys.argv[1:4]
cell_files = sys.argv[4:]

# The writer's figures may differ from the sums by their rounding
tolerance_um2 = 1e-4

# Read the largest gate and diffusion area of every cell pin over its layers
cell_areas = {}
for cell_file in cell_files:
    with open(cell_file) as lef:
        for macro, macro_body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", lef.read(), re.M | re.S):
            for pin, pin_body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", macro_body, re.M | re.S):
                gate = [float(value) for value in re.findall(r"ANTENNAGATEAREA ([0-9.eE+-]+)", pin_body)]
                diffusion = [float(value) for value in re.findall(r"ANTENNADIFFAREA ([0-9.eE+-]+)", pin_body)]
                cell_areas[(macro, pin)] = (max(gate, default=0.0), max(diffusion, default=0.0))
if not cell_areas:
    sys.exit(f"lef_antenna: FAIL no cell pins in {cell_files}")

# Sum the areas on each signal pin's net from the cell pins that the routed database lists
areas = {}
failures = []
with open(antenna_file) as lines:
    for number, line in enumerate(lines, 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 5 or fields[1] not in ("INPUT", "OUTPUT", "INOUT"):
            sys.exit(f"lef_antenna: FAIL cannot read line {number} of {antenna_file}: {line.rstrip()}")
        pin, direction, cell, cell_pin, cell_direction = fields
        kind, gate, diffusion = areas.get(pin, (direction, 0.0, 0.0))
        if cell != "-":
            if (cell, cell_pin) not in cell_areas:
                failures.append(f"pin {pin} reaches {cell}/{cell_pin}, which no cell LEF holds")
                continue
            cell_gate, cell_diffusion = cell_areas[(cell, cell_pin)]
            if cell_direction == "INPUT" and cell_gate == 0.0 and cell_diffusion == 0.0:
                failures.append(f"pin {pin} reaches {cell}/{cell_pin}, which has no antenna area in its LEF")
            gate += cell_gate if cell_direction == "INPUT" else 0.0
            diffusion += cell_diffusion
        areas[pin] = (kind, gate, diffusion)

with open(abstract_file) as lef:
    text = lef.read()

added = {"ANTENNAGATEAREA": 0, "ANTENNADIFFAREA": 0}
checked = {"ANTENNAGATEAREA": 0, "ANTENNADIFFAREA": 0}
seen = set()


# Check or add the gate and diffusion areas of one pin
def pin_with_areas(match):
    name, body = match.group(1), match.group(2)
    direction = re.search(r"^\s*DIRECTION (\w+)", body, re.M)
    use = re.search(r"^\s*USE (\w+)", body, re.M)
    layer = re.search(r"^\s*LAYER (\S+) ;", body, re.M)
    if use and use.group(1) in ("POWER", "GROUND"):
        return match.group(0)
    if name not in areas or not direction or not layer:
        failures.append(f"pin {name} has no direction, no layer or no row in {antenna_file}")
        return match.group(0)
    seen.add(name)
    kind, gate, diffusion = areas[name]
    if direction.group(1) != kind:
        failures.append(f"pin {name} is {direction.group(1)} in the abstract and {kind} in the database")
    lines = []
    for keyword, area in (("ANTENNADIFFAREA", diffusion), ("ANTENNAGATEAREA", gate)):
        written = [float(value) for value in re.findall(rf"^\s*{keyword} ([0-9.eE+-]+)", body, re.M)]
        if written:
            checked[keyword] += 1
            if abs(max(written) - area) > tolerance_um2:
                failures.append(f"pin {name}: {keyword} {max(written):.4f} in the abstract, {area:.4f} um2 in the database")
        elif area > 0.0:
            added[keyword] += 1
            if keyword == "ANTENNAGATEAREA" and "ANTENNAMODEL" not in body:
                lines.append("    ANTENNAMODEL OXIDE1 ;")
            lines.append(f"    {keyword} {area:.4f} LAYER {layer.group(1)} ;")
    if kind == "INPUT" and gate <= 0.0:
        failures.append(f"input {name} reaches no gate inside the block")
    if kind == "OUTPUT" and diffusion <= 0.0:
        failures.append(f"output {name} has no driver inside the block")
    if not lines:
        return match.group(0)
    head, port, tail = body.partition("\n    PORT")
    return f"  PIN {name}\n{head}\n" + "\n".join(lines) + f"\n    PORT{tail}\n  END {name}"


# Rewrite every pin of the macro
result = re.sub(r"^  PIN (\S+)\n(.*?)\n  END \1$", pin_with_areas, text, flags=re.M | re.S)
unmatched = sorted(set(areas) - seen)
if unmatched:
    failures.append(f"{len(unmatched)} signal pins of the database are not in the abstract: {unmatched[:5]}")
for failure in failures[:20]:
    print(f"lef_antenna: FAIL {failure}")
if failures:
    sys.exit(f"lef_antenna: FAIL {len(failures)} faults in the antenna areas of {abstract_file}")

with open(output_file, "w") as lef:
    lef.write(result)
print(f"lef_antenna: {len(seen)} signal pins; gate areas checked on {checked['ANTENNAGATEAREA']} and added on"
      f" {added['ANTENNAGATEAREA']}, diffusion areas checked on {checked['ANTENNADIFFAREA']} and added on"
      f" {added['ANTENNADIFFAREA']}")
