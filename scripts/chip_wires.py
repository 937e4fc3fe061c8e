#!/usr/bin/env python3
# Longest chip wires into the block's inputs

import re
import sys

if len(sys.argv) < 5:
    sys.exit("usage: chip_wires.py ABSTRACT.lef TECH.lef OUT.tsv LAYER...")
abstract_file, tech_file, output_file = sys.argv[1:4]
layers = sys.argv[4:]

# Read the minimum width and the cumulative antenna rules of each layer
with open(tech_file) as lef:
    tech = lef.read()
rules = {}
failures = []
for layer in layers:
    body = re.search(rf"^LAYER {re.escape(layer)}\n(.*?)^END {re.escape(layer)}$", tech, re.M | re.S)
    width = body and re.search(r"^\s*WIDTH\s+([0-9.]+)\s*;", body.group(1), re.M)
    plain = body and re.search(r"^\s*ANTENNACUMAREARATIO\s+([0-9.eE+-]+)\s*;", body.group(1), re.M)
    table = body and re.search(r"^\s*ANTENNACUMDIFFAREARATIO\s+PWL\s*\((.*?)\)\s*;", body.group(1), re.M | re.S)
    points = table and [(float(area), float(ratio)) for area, ratio in
                        re.findall(r"\(\s*([0-9.eE+-]+)\s+([0-9.eE+-]+)\s*\)", table.group(1))]
    if not (width and plain and points):
        failures.append(f"layer {layer} has no minimum width, no ANTENNACUMAREARATIO or no ANTENNACUMDIFFAREARATIO"
                        f" table in {tech_file}")
        continue
    rules[layer] = (float(width.group(1)), float(plain.group(1)), sorted(points))
    print(f"chip_wires: {layer}: minimum width {float(width.group(1)):.2f} um, ratio {float(plain.group(1)):g}"
          f" without diffusion, {len(points)} points of diffusion area and ratio")


# Interpolate the ratio that a diffusion area allows, held at the table's ends
def allowed_ratio(points, diffusion):
    if diffusion <= points[0][0]:
        return points[0][1]
    for (low_area, low_ratio), (high_area, high_ratio) in zip(points, points[1:]):
        if diffusion <= high_area:
            return low_ratio + (diffusion - low_area) * (high_ratio - low_ratio) / (high_area - low_area)
    return points[-1][1]


# Find the metal area that the chip may add to each input, and its length on every layer
with open(abstract_file) as lef:
    abstract = lef.read()
rows = []
for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", abstract, re.M | re.S):
    if not re.search(r"^\s*DIRECTION INPUT ;", body, re.M) or re.search(r"^\s*USE (POWER|GROUND) ;", body, re.M):
        continue
    gate = [float(value) for value in re.findall(r"^\s*ANTENNAGATEAREA ([0-9.eE+-]+)", body, re.M)]
    diffusion = [float(value) for value in re.findall(r"^\s*ANTENNADIFFAREA ([0-9.eE+-]+)", body, re.M)]
    share = [float(value) for value in re.findall(r"^\s*ANTENNAMAXAREACAR ([0-9.eE+-]+)", body, re.M)]
    pin_layer = re.search(r"^\s*LAYER (\S+) ;", body, re.M)
    missing = [keyword for keyword, found in (("ANTENNAGATEAREA", gate), ("ANTENNADIFFAREA", diffusion),
                                              ("ANTENNAMAXAREACAR", share), ("LAYER", pin_layer)) if not found]
    if missing:
        failures.append(f"input {name} has no {' and no '.join(missing)}")
        continue
    if pin_layer.group(1) not in layers:
        failures.append(f"input {name} lies on {pin_layer.group(1)}, which has no rule here")
        continue
    gate, diffusion, share = max(gate), max(diffusion), max(share)
    lengths = {}
    for layer, (width, plain, points) in rules.items():
        limit = allowed_ratio(points, diffusion)
        area = (limit - share) * gate
        if area <= 0.0:
            failures.append(f"input {name}: the block's wire reaches {share:.2f} of the {limit:.2f} allowed on {layer}")
        lengths[layer] = (limit, area, area / width)
    rows.append((name, pin_layer.group(1), gate, diffusion, share, lengths))
if not rows:
    failures.append(f"no signal input in {abstract_file}")

for failure in failures[:20]:
    print(f"chip_wires: FAIL {failure}")
if failures:
    sys.exit(f"chip_wires: FAIL {len(failures)} faults in the antenna figures of {abstract_file} and {tech_file}")

# Write every input's figures
with open(output_file, "w") as table:
    table.write("pin\tlayer\tgate_um2\tdiffusion_um2\tblock_ratio\t"
                + "\t".join(f"{layer}_limit\t{layer}_area_um2\t{layer}_length_um" for layer in rules) + "\n")
    for name, pin_layer, gate, diffusion, share, lengths in rows:
        table.write(f"{name}\t{pin_layer}\t{gate:.4f}\t{diffusion:.4f}\t{share:.2f}\t"
                    + "\t".join(f"{limit:.2f}\t{area:.2f}\t{length:.0f}" for limit, area, length in lengths.values())
                    + "\n")

# Report the shortest allowed wire on each layer
print(f"views: chip wire into {len(rows)} inputs of {abstract_file}, written to {output_file}")
for layer, (width, plain, points) in rules.items():
    name, pin_layer, gate, diffusion, share, lengths = min(rows, key=lambda row: row[5][layer][2])
    limit, area, length = lengths[layer]
    print(f"views: {layer}: a chip wire {width:.2f} um wide may be up to {length:,.0f} um long into every input,"
          f" shortest at {name} (gate {gate:.4f} um2, diffusion {diffusion:.4f} um2, limit {limit:.2f},"
          f" block's ratio {share:.2f}, {area:.1f} um2)")
