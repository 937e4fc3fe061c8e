#!/usr/bin/env python3
# Nets that the metal-only fix may reroute, and those it did

import re
import sys


def fail(message):
    sys.exit(f"fix_routes: FAIL {message}")


# Each net's pins and routing text, by name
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
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry[:routed] if routed >= 0 else entry)
        nets[match.group(1)] = (pins, entry[routed:].strip() if routed >= 0 else "")
    return nets


# Each cell's place, in DEF units
def read_places(path):
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"{path} has no COMPONENTS section")
    places = {}
    for match in re.finditer(r"-\s+(\S+)\s+\S+\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             section.group(1)):
        places[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    return places


# Boxes of every wire and via of a net's routing
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def wire_boxes(routing):
    boxes = []
    for statement in re.split(r"\+ ROUTED|\bNEW\b", routing):
        last = None
        for match in POINT.finditer(statement):
            x = last[0] if match.group(1) == "*" else int(match.group(1))
            y = last[1] if match.group(2) == "*" else int(match.group(2))
            if last is not None:
                boxes.append((min(last[0], x), min(last[1], y), max(last[0], x), max(last[1], y)))
            else:
                boxes.append((x, y, x, y))
            last = (x, y)
    return boxes


if len(sys.argv) == 4 and sys.argv[1] == "--ceiling":
    # The ceiling: the nets that the fix touches, each routed again in full, and as many
    # neighbours again that the router may move where the touched nets' wires pass
    fix_path, start_path = sys.argv[2:4]
    start = read_nets(start_path)
    places = read_places(start_path)
    named = {}
    with open(fix_path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "pin" and len(words) == 4:
                if words[1] not in places:
                    fail(f"{fix_path}:{number}: the DEF places no cell {words[1]}")
                named[(words[1], words[2])] = words[3]
            elif words[0] != "spare" or len(words) != 3:
                fail(f"{fix_path}:{number}: cannot read '{line.strip()}'")
    if not named:
        fail(f"{fix_path} names no pin")
    # Nets that gain a pin, new or existing, and existing nets that lose one
    touched = set(named.values())
    for name, (net_pins, _) in start.items():
        for cell, pin in net_pins:
            if (cell, pin) in named and named[(cell, pin)] != name:
                touched.add(name)
    new = sorted(name for name in touched if name not in start)
    for name in new:
        if not name.startswith("fix_"):
            fail(f"the start has no net {name}, and a new net's name starts with fix_")
    print(f"fix_routes: ceiling {2 * len(touched)} nets: {len(touched) - len(new)} existing and {len(new)} new nets"
          f" touched, and as many neighbours again")
    for name in sorted(touched):
        print(f"fix_routes: touched {name}")
elif len(sys.argv) == 3:
    start_path, after_path = sys.argv[1:3]
    start = read_nets(start_path)
    after = read_nets(after_path)
    missing = [name for name in start if name not in after]
    if missing:
        fail(f"{len(missing)} nets of the start are missing after the stage, the first {missing[0]}")
    changed = sorted(name for name, (_, routing) in start.items() if after[name][1] != routing)
    new = sorted(name for name in after if name not in start)
    print(f"fix_routes: rerouted {len(changed)} nets of {len(start)}; {len(new)} new nets")
    for name in changed:
        print(f"fix_routes: rerouted {name}")
    for name in new:
        print(f"fix_routes: new {name}")
else:
    sys.exit("fix_routes: usage: fix_routes.py --ceiling FIX START_DEF, or fix_routes.py START_DEF AFTER_DEF")
