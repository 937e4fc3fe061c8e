#!/usr/bin/env python3
# Port slacks of the hand-off constraints against the block's own

import math
import sys

if len(sys.argv) != 5:
    sys.exit("usage: compare_ports.py BLOCK.tsv HANDOFF.tsv TOLERANCE_NS LABEL")
block_file, handoff_file, tolerance, label = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]


# Read one table: arrivals by clock, the worst slacks and every port's slacks
def read_table(path):
    table = {"arrival": {}, "worst": {}, "port": {}}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[0] not in table or fields[1] in table[fields[0]]:
                sys.exit(f"views: FAIL {label}: cannot read line {number} of {path}: {line.rstrip()}")
            kind, name, first, second = fields
            try:
                if kind == "arrival":
                    table[kind][name] = (float(first), second)
                else:
                    table[kind][name] = (float(first), float(second))
            except ValueError:
                sys.exit(f"views: FAIL {label}: cannot read line {number} of {path}: {line.rstrip()}")
    if not table["arrival"] or not table["worst"] or not table["port"]:
        sys.exit(f"views: FAIL {label}: {path} lacks arrivals, worst slacks or ports")
    return table


block = read_table(block_file)
handoff = read_table(handoff_file)
failures = []

# Compare the mean arrival with the arrival at the reference register
if set(block["arrival"]) != set(handoff["arrival"]):
    failures.append(f"clocks {sorted(block['arrival'])} against {sorted(handoff['arrival'])}")
for clock in sorted(set(block["arrival"]) & set(handoff["arrival"])):
    mean, nearest = block["arrival"][clock]
    reference, register = handoff["arrival"][clock]
    print(f"views: {label}: {clock} mean arrival {mean:.3f} ns, {reference:.3f} ns at {register},"
          f" {1000 * (reference - mean):+.1f} ps")
    if abs(reference - mean) > tolerance:
        failures.append(f"{clock} reference register {register} is {1000 * (reference - mean):+.1f} ps from the mean")


# Compare two slacks, where an unconstrained slack must stay unconstrained
def differs(first, second):
    if math.isinf(first) or math.isinf(second) or abs(first) > 1e20 or abs(second) > 1e20:
        return (abs(first) > 1e20) != (abs(second) > 1e20)
    return abs(first - second) > tolerance


# Compare the slacks of the design and of every port
if set(block["port"]) != set(handoff["port"]):
    missing = sorted(set(block["port"]) ^ set(handoff["port"]))
    failures.append(f"{len(missing)} ports in one table only: {missing[:5]}")
largest = 0.0
compared = 0
for kind in ("worst", "port"):
    for name in sorted(set(block[kind]) & set(handoff[kind])):
        for side, own, handed in zip(("setup", "hold"), block[kind][name], handoff[kind][name]):
            if abs(own) < 1e20 and abs(handed) < 1e20:
                largest = max(largest, abs(own - handed))
                compared += 1
            if differs(own, handed):
                failures.append(f"{side} slack through {name}: {own:.4f} ns with the block's constraints,"
                                f" {handed:.4f} ns with the hand-off")
setup, hold = handoff["worst"]["design"]
print(f"views: {label}: worst setup slack {setup:.3f} ns, worst hold slack {hold:.3f} ns;"
      f" {len(handoff['port'])} ports, {compared} slacks compared, largest difference"
      f" {1000 * largest:.1f} ps, tolerance {1000 * tolerance:.1f} ps")

for failure in failures[:20]:
    print(f"views: FAIL {label}: {failure}")
if failures:
    sys.exit(f"views: FAIL {label}: {len(failures)} differences")
print(f"views: PASS {label}: the hand-off constraints give the block's port slacks")
