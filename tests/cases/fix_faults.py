#!/usr/bin/env python3
# Bad copies of a fix file, for the metal-only fix stage's failure runs

import re
import sys

if len(sys.argv) != 4:
    sys.exit("fix_faults: usage: fix_faults.py FIX START_DEF FOLDER")
fix_path, def_path, folder = sys.argv[1:]
with open(fix_path) as handle:
    lines = handle.read().splitlines()


def write(name, changed):
    with open(f"{folder}/{name}.txt", "w") as handle:
        handle.write("# Deliberate test input: a bad copy of " + fix_path + "\n")
        handle.write("\n".join(changed) + "\n")
    print(f"fix_faults: wrote {folder}/{name}.txt")


# State the first spare in the next group
spares = [index for index, line in enumerate(lines) if line.startswith("spare ")]
if not spares:
    sys.exit("fix_faults: FAIL no spare line")
words = lines[spares[0]].split()
number = int(re.fullmatch(r"g(\d+)", words[2]).group(1))
wrong = list(lines)
wrong[spares[0]] = f"spare {words[1]} g{number + 1:03d}"
write("wrong_group", wrong)

# Put one input of the first spare on a new net that nothing drives
floating = list(lines)
pins = [index for index, line in enumerate(lines) if line.startswith(f"pin {words[1]} ")]
if not pins:
    sys.exit(f"fix_faults: FAIL no pin line of {words[1]}")
cell, pin = lines[pins[0]].split()[1:3]
floating[pins[0]] = f"pin {cell} {pin} fix_floating"
write("floating_input", floating)

# Clock the flop from a leaf that already has eight sinks
with open(def_path) as handle:
    text = handle.read()
section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
full = None
for entry in section.split(";"):
    match = re.match(r"\s*-\s+(clknet_leaf_\S+)", entry)
    if match:
        routed = entry.find("+ ROUTED")
        sinks = re.findall(r"\(\s*\S+\s+CLK\s*\)", entry[:routed] if routed >= 0 else entry)
        if len(sinks) == 8:
            full = match.group(1)
            break
if full is None:
    sys.exit("fix_faults: FAIL no leaf net with eight sinks in the start DEF")
clocks = [index for index, line in enumerate(lines) if re.match(r"pin \S+ CLK ", line)]
if not clocks:
    sys.exit("fix_faults: FAIL no flop clock pin line")
leaf = list(lines)
cell = leaf[clocks[0]].split()[1]
leaf[clocks[0]] = f"pin {cell} CLK {full}"
write("full_leaf", leaf)
