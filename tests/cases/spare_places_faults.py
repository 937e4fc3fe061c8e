#!/usr/bin/env python3
# Bad copies of a spare places file

import re
import sys

if len(sys.argv) != 4:
    sys.exit("spare_places_faults: usage: spare_places_faults.py PLACES START_DEF FOLDER")
places_path, def_path, folder = sys.argv[1:]
with open(places_path) as handle:
    lines = handle.read().splitlines()

# Find a register of bank 0 in the start DEF, with its place and orientation
with open(def_path) as handle:
    text = handle.read()
match = re.search(r"^\s*- (u_bank0\.\S+) sg13g2_sdfrbpq_1 \+ PLACED \( (\d+) (\d+) \) (\S+) ;", text, re.M)
if not match:
    sys.exit("spare_places_faults: FAIL no placed register of bank 0 in the start DEF")
register, x, y, orient = match.groups()

# Put the first spare on that register's place
cells = [index for index, line in enumerate(lines) if line.startswith("cell ")]
if not cells:
    sys.exit("spare_places_faults: FAIL no cell line")
words = lines[cells[0]].split()
taken = list(lines)
row_orient = {"N": "N", "FN": "N", "FS": "FS", "S": "FS"}[orient]
taken[cells[0]] = " ".join(words[:3] + [x, y, row_orient] + words[6:])

# Drop one tie line
ties = [index for index, line in enumerate(lines) if line.startswith("tie ")]
if not ties:
    sys.exit("spare_places_faults: FAIL no tie line")
floating = [line for index, line in enumerate(lines) if index != ties[len(ties) // 2]]

# Drop the groups of the west strip and their cells and ties
west = {line.split()[1] for line in lines if line.startswith("group ") and line.split()[2] == "band_west"}
if not west:
    sys.exit("spare_places_faults: FAIL no group in band_west")
gone = {line.split()[1] for line in lines if line.startswith("cell ") and line.split()[6] in west}
reach = [line for line in lines
         if not (line.startswith("group ") and line.split()[1] in west)
         and not (line.startswith("cell ") and line.split()[1] in gone)
         and not (line.startswith("tie ") and line.split()[1] in gone)]

for name, copy in (("site_taken", taken), ("floating_input", floating), ("out_of_reach", reach)):
    with open(f"{folder}/{name}.txt", "w") as handle:
        handle.write("\n".join(copy) + "\n")
print(f"spare_places_faults: {words[1]} on {register} at ({x}, {y}) {orient}; dropped {lines[ties[len(ties) // 2]]};"
      f" dropped {len(west)} groups and {len(gone)} cells of band_west; wrote {folder}")
