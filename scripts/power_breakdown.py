#!/usr/bin/env python3
# Power breakdown by group and unit

import argparse
import collections
import csv
import json
import os
import re
import sys

sys.setrecursionlimit(200000)

UNITS = ["u_ingress", "u_bank0", "u_bank1", "u_bank2", "u_bank3", "u_sequencer", "u_sequencer.u_window",
         "u_merge", "u_merge.crc_q", "u_rx_fifo", "u_tx_fifo", "synchronizers", "u_fmt_port", "u_resets",
         "clock muxes"]
GROUPS = ["clock network", "registers", "combinational"]
SIGNOFF_GROUPS = {"clock network": "clock_power_mw", "registers": "sequential_power_mw",
                  "combinational": "combinational_power_mw", "SRAM macros": "macro_power_mw",
                  "leakage": "leakage_power_mw", "total": "power_mw"}
COLUMNS = ["instance", "cell", "kind", "clock_out", "internal_w", "switching_w", "leakage_w", "total_w", "clock",
           "gated", "q_rate", "loads", "drivers"]


def fail(message):
    print(f"power-breakdown: FAIL {message}")
    sys.exit(1)


# Check that every input of the sessions can be read
if sys.argv[1:2] == ["--check-inputs"]:
    for path in sys.argv[2:]:
        try:
            with open(path, "rb") as source:
                source.read(1)
        except OSError as error:
            fail(f"cannot read input {path}: {error.strerror}")
    print(f"power-breakdown: {len(sys.argv) - 2} inputs found")
    sys.exit(0)

parser = argparse.ArgumentParser()
parser.add_argument("--name", required=True)
parser.add_argument("--typical", required=True)
parser.add_argument("--slow", required=True)
parser.add_argument("--signoff", required=True)
parser.add_argument("--period", type=float)
parser.add_argument("--out", required=True)
parser.add_argument("--slow-leakage-max", type=float)
arguments = parser.parse_args()
tolerance = float(os.environ.get("POWER_TOLERANCE", "2"))


# Read one table of the session
def read_table(path, role, columns):
    meta = collections.defaultdict(list)
    rows = []
    header = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if line.startswith("# "):
            fields = line[2:].split()
            if not fields or fields[0] not in ("role", "activity_entries", "unannotated_pins", "unannotated_origin", "clock",
                                                    "clock_port"):
                fail(f"unparsed line {number} of {path}: {line}")
            meta[fields[0]].append(fields[1:])
            continue
        fields = line.split("\t")
        if header is None:
            if fields != columns:
                fail(f"unparsed header at line {number} of {path}: {line}")
            header = fields
            continue
        if len(fields) != len(columns):
            fail(f"unparsed line {number} of {path}: {line}")
        row = dict(zip(columns, fields))
        try:
            for key in columns:
                if key.endswith("_w"):
                    row[key] = float(row[key])
        except ValueError:
            fail(f"unparsed line {number} of {path}: {line}")
        rows.append(row)
    if meta.get("role") != [[role]]:
        fail(f"{path} is not a {role} table")
    if header is None or not rows:
        fail(f"{path} has no instance section")
    return meta, rows


typical_meta, instances = read_table(arguments.typical, "full", COLUMNS)
slow_meta, slow_rows = read_table(arguments.slow, "leakage", ["instance", "cell", "leakage_w"])
for meta, path in ((typical_meta, arguments.typical), (slow_meta, arguments.slow)):
    for key in ("activity_entries", "unannotated_pins"):
        if key not in meta:
            fail(f"{path} lacks its {key} section")
slow_leakage = {row["instance"]: row["leakage_w"] for row in slow_rows}
missing = [row["instance"] for row in instances if row["instance"] not in slow_leakage]
if missing or len(slow_leakage) != len(instances):
    fail(f"the slow table does not hold the same instances ({len(missing)} missing, e.g. {missing[:3]})")

# Read sign-off's figures
report_path = os.path.join(arguments.signoff, "report.json")
try:
    figures = json.load(open(report_path))["figures"]
    signoff = {key: float(figures[key]) for key in SIGNOFF_GROUPS.values()}
except (OSError, ValueError, KeyError, TypeError) as error:
    fail(f"cannot read sign-off's power figures from {report_path}: {error}")

# Find each clock's frequency
clocks = {fields[0]: float(fields[1]) for fields in typical_meta.get("clock", [])}
clock_ports = {fields[0]: float(fields[1]) for fields in typical_meta.get("clock_port", [])}
if "core_clk" not in clocks or "chan_clk" not in clock_ports:
    fail("the typical table lacks the core_clk period or the chan_clk activity")
core_period = arguments.period or clocks["core_clk"]
frequency = {"core_clk": 1e9 / core_period, "chan_clk": clock_ports["chan_clk"] / 2}


# Name a unit from the instance hierarchy
def unit_of_name(name):
    if "." not in name:
        return None
    parts = name.split(".")
    # Reset synchronizers stay with u_resets, every other synchronizer counts apart.
    if any(re.fullmatch(r"u_\w+_sync", part) and not part.endswith("_reset_sync") for part in parts[:-1]):
        return "synchronizers"
    if parts[0] in ("u_core_clock_mux", "u_chan_clock_mux"):
        return "clock muxes"
    if name.startswith("u_sequencer.u_window."):
        return "u_sequencer.u_window"
    # The CRC-32 step is combinational and keeps no name after synthesis, so the CRC is its state
    # register with the logic that feeds it.
    if name.startswith("u_merge.crc_q["):
        return "u_merge.crc_q"
    return parts[0]


by_name = {row["instance"]: row for row in instances}
own_unit = {row["instance"]: unit_of_name(row["instance"]) for row in instances}


# Give a top-level cell the unit that most of its loads belong to, through any top-level cells between
def resolve(name, direction, memo, visiting):
    if own_unit.get(name):
        return own_unit[name]
    if name in memo:
        return memo[name]
    if name in visiting or name not in by_name:
        return None
    visiting.add(name)
    votes = collections.Counter()
    for other in by_name[name][direction].split():
        if other.startswith("port:"):
            continue
        unit = resolve(other, direction, memo, visiting)
        if unit:
            votes[unit] += 1
    visiting.discard(name)
    memo[name] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0] if votes else None
    return memo[name]


# Index the instances on each driver, so that a cell with no output of its own, such as an antenna
# diode on a port's net, can take the unit of the other loads of its net
loads_of_driver = collections.defaultdict(list)
for row in instances:
    for driver in row["drivers"].split():
        loads_of_driver[driver].append(row["instance"])


def sibling_unit(name):
    votes = collections.Counter()
    for driver in by_name[name]["drivers"].split():
        for sibling in loads_of_driver[driver]:
            if sibling != name:
                unit = resolve(sibling, "loads", forward_memo, set())
                if unit:
                    votes[unit] += 1
    return sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0] if votes else None


forward_memo, backward_memo = {}, {}
attribution = collections.Counter()
unit_of = {}
for row in instances:
    name = row["instance"]
    if own_unit[name]:
        unit_of[name] = own_unit[name]
        continue
    if row["kind"] == "physical":
        unit_of[name] = "not attributed"
        attribution["physical cells without signal nets"] += 1
        continue
    unit = resolve(name, "loads", forward_memo, set())
    if unit:
        attribution["top-level cells given the unit of their loads"] += 1
    else:
        unit = resolve(name, "drivers", backward_memo, set())
        if unit:
            attribution["top-level cells given the unit of their drivers"] += 1
        elif sibling_unit(name):
            unit = sibling_unit(name)
            attribution["top-level cells given the unit of the other loads of their net"] += 1
        else:
            unit = "not attributed"
            kind = "spare cells" if name.startswith("spare_") else "other cells"
            attribution[f"top-level cells not attributed ({kind})"] += 1
    unit_of[name] = unit


# Put each instance into its group
def group_of(row):
    if row["kind"] == "macro":
        return "SRAM " + row["instance"]
    if row["kind"] == "clock_gate" or row["clock_out"] == "1":
        return "clock network"
    if row["kind"] == "register":
        return "registers"
    return "combinational"


def empty():
    return {"cells": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0, "slow_leakage": 0.0}


def add(entry, row):
    entry["cells"] += 1
    entry["internal"] += row["internal_w"] * 1e3
    entry["switching"] += row["switching_w"] * 1e3
    entry["leakage"] += row["leakage_w"] * 1e3
    entry["total"] += row["total_w"] * 1e3
    entry["slow_leakage"] += slow_leakage[row["instance"]] * 1e3


groups = collections.defaultdict(empty)
units = collections.defaultdict(empty)
registers = collections.defaultdict(list)
block = empty()
for row in instances:
    group = group_of(row)
    add(groups[group], row)
    add(units[unit_of[row["instance"]]], row)
    add(block, row)
    if group.startswith("SRAM "):
        add(groups["SRAM macros"], row)
    if row["kind"] == "register" and row["clock"] == "none":
        # Spare registers have their clock pin tied, so they count apart.
        attribution["registers without a clock (spares)"] += 1
    elif row["kind"] == "register":
        if row["clock"] not in frequency:
            fail(f"register {row['instance']} has no known clock ({row['clock']})")
        if row["q_rate"] == "none":
            fail(f"register {row['instance']} has no workload activity on its Q pin")
        try:
            load_share = float(row["q_rate"]) / frequency[row["clock"]]
        except ValueError:
            fail(f"unparsed Q rate of {row['instance']}: {row['q_rate']}")
        registers[unit_of[row["instance"]]].append((row["gated"] == "gate", load_share, row["instance"]))
macros = sorted(group for group in groups if group.startswith("SRAM ") and group != "SRAM macros")
if len(macros) != 8:
    fail(f"{len(macros)} SRAM macros found, 8 expected")
for group in GROUPS:
    if group not in groups:
        fail(f"no instance falls into the {group} group")
leakage_line = {"cells": block["cells"], "internal": 0.0, "switching": 0.0, "leakage": block["leakage"],
                "total": block["leakage"], "slow_leakage": block["slow_leakage"]}
unit_names = UNITS + sorted(unit for unit in units if unit not in UNITS)
for unit in UNITS:
    if unit not in units:
        fail(f"no instance falls into unit {unit}")


# Write the tables
def number(value, digits=3):
    return f"{value:.{digits}f}"


power_header = ["cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "slow_leakage_mw"]


def power_fields(entry):
    return [str(entry["cells"])] + [number(entry[key], 4 if "leakage" in key else 3)
                                    for key in ("internal", "switching", "leakage", "total", "slow_leakage")]


group_rows = [[group] + power_fields(groups[group]) for group in GROUPS + macros + ["SRAM macros"]]
group_rows.append(["leakage"] + power_fields(leakage_line))
group_rows.append(["total"] + power_fields(block))

unit_rows = []
all_registers = [entry for unit in registers for entry in registers[unit]]
for unit in unit_names:
    entries = registers.get(unit, [])
    gated = f"{100 * sum(entry[0] for entry in entries) / len(entries):.1f}" if entries else "-"
    loaded = f"{100 * sum(entry[1] for entry in entries) / len(entries):.2f}" if entries else "-"
    unit_rows.append([unit] + power_fields(units[unit]) + [str(len(entries)), gated, loaded])
unit_rows.append(["block"] + power_fields(block) + [
    str(len(all_registers)), f"{100 * sum(entry[0] for entry in all_registers) / len(all_registers):.1f}",
    f"{100 * sum(entry[1] for entry in all_registers) / len(all_registers):.2f}"])
unit_header = ["unit"] + power_header + ["registers", "gated_pct", "load_pct"]

difference = 100 * (block["total"] - signoff["power_mw"]) / signoff["power_mw"]
comparison_rows = []
for group, key in SIGNOFF_GROUPS.items():
    ours = {"leakage": block["leakage"], "total": block["total"]}.get(group, groups[group]["total"])
    comparison_rows.append([group, number(ours), number(signoff[key]), number(ours - signoff[key])])

os.makedirs(arguments.out, exist_ok=True)
for file_name, header, rows in (("groups.csv", ["group"] + power_header, group_rows),
                                ("units.csv", unit_header, unit_rows),
                                ("signoff.csv", ["group", "this_mw", "signoff_mw", "difference_mw"], comparison_rows)):
    with open(os.path.join(arguments.out, file_name), "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(header)
        writer.writerows(rows)


def rst_table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    return lines + [rule]


never_gated = collections.Counter(unit for unit in registers for entry in registers[unit] if not entry[0])
attribution_rows = [[key, str(value)] for key, value in sorted(attribution.items())]
text = [f"Power breakdown of {arguments.name}", "=" * len(f"Power breakdown of {arguments.name}"), "",
        f"This breakdown was made by scripts/power_breakdown.py from the tables of flow/power_breakdown.tcl, "
        f"at the typical corner with the workload activity and parasitics of the sign-off run in "
        f"{arguments.signoff}. Slow leakage is from the slow cell and SRAM Liberty with the same activity.", "",
        "Groups", "------", ""]
text += rst_table(["group"] + power_header, group_rows)
text += ["", "Units", "-----", "",
         f"Load share is the mean over a unit's registers of the Q pin's transition rate over the clock frequency "
         f"(core_clk {frequency['core_clk'] / 1e6:.2f} MHz, chan_clk {frequency['chan_clk'] / 1e6:.2f} MHz).", ""]
text += rst_table(unit_header, unit_rows)
text += ["", "Attribution", "-----------", ""]
text += rst_table(["cells", "count"], attribution_rows)
origins = ", ".join(f"{fields[1]} with origin {fields[0]}" for fields in typical_meta.get("unannotated_origin", []))
text += ["", f"Of {typical_meta['activity_entries'][0][0]} activity entries, every connected pin took its own except "
         f"{typical_meta['unannotated_pins'][0][0]} pins ({origins or 'none'}). "
         f"Pins marked clock take the rate of the constraints' clock."]
text += ["", "Sign-off", "--------", "",
         f"The total is {difference:+.2f}% from sign-off's power_mw (tolerance {tolerance}%).", ""]
text += rst_table(["group", "this_mw", "signoff_mw", "difference_mw"], comparison_rows)
with open(os.path.join(arguments.out, "breakdown.rst"), "w") as document:
    document.write("\n".join(text) + "\n")

# Print the summary
summary = [f"power-breakdown: {arguments.name}"]
summary += ["  " + "  ".join(f"{cell:>12}" if index else f"{cell:<36}" for index, cell in enumerate(row))
            for row in [["group", "total_mw", "leakage_mw", "slow_leak_mw"]] +
            [[row[0], row[5], row[4], row[6]] for row in group_rows]]
summary += ["  " + "  ".join(f"{cell:>12}" if index else f"{cell:<36}" for index, cell in enumerate(row))
            for row in [["unit", "total_mw", "registers", "gated_pct", "load_pct"]] +
            [[row[0], row[5], row[7], row[8], row[9]] for row in unit_rows]]
summary += [f"  {row[0]}: {row[1]}" for row in attribution_rows]
summary += [f"  ungated registers by unit: " + ", ".join(f"{unit} {count}" for unit, count in sorted(never_gated.items()))]
summary += [f"  pins without workload activity: {typical_meta['unannotated_pins'][0][0]} ({origins or 'none'})"]
summary += ["  " + "  ".join(f"{cell:>12}" if index else f"{cell:<36}" for index, cell in enumerate(row))
            for row in [["against sign-off", "this_mw", "signoff_mw", "difference"]] + comparison_rows]
summary += [f"  total {block['total']:.3f} mW, sign-off {signoff['power_mw']:.3f} mW, {difference:+.2f}%"]
print("\n".join(summary))
with open(os.path.join(arguments.out, "summary.txt"), "w") as output:
    output.write("\n".join(summary) + "\n")
if abs(difference) > tolerance:
    fail(f"total {block['total']:.3f} mW is {difference:+.2f}% from sign-off's {signoff['power_mw']:.3f} mW, "
         f"beyond {tolerance}%")
# Hold slow-corner leakage to its bound, where one is given
if arguments.slow_leakage_max is not None:
    if block["slow_leakage"] > arguments.slow_leakage_max:
        fail(f"slow-corner leakage {block['slow_leakage'] * 1e3:.3f} uW is over the bound of "
             f"{arguments.slow_leakage_max * 1e3:.3f} uW")
    print(f"power-breakdown: slow-corner leakage {block['slow_leakage'] * 1e3:.3f} uW, "
          f"within the bound of {arguments.slow_leakage_max * 1e3:.3f} uW")
print(f"power-breakdown: PASS {arguments.name}, written to {arguments.out}")
