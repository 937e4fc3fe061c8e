# Design description of the functional ECO

import json
import os
import sys

if len(sys.argv) != 4:
    sys.exit("eco_design: usage: eco_design.py DESIGN_JSON SOURCE_DIR OUTPUT")
frozen_path, source_dir, output = sys.argv[1:]
with open(frozen_path) as file:
    frozen = json.load(file)
with open(os.path.join(source_dir, "design.json")) as file:
    patched = json.load(file)

# Keep clocks, resets, specification, model, macros and flow of the frozen design. Only the
# file lists and the bench may differ, so that the ECO is judged as release 1.1 was.
changed = sorted(key for key in set(frozen) | set(patched)
                 if key not in ("files", "bench") and frozen.get(key) != patched.get(key))
if changed:
    sys.exit(f"eco_design: FAIL the patched design.json changes {', '.join(changed)}")


# Move a path of the copied sources into the copy
def in_copy(path):
    copied = os.path.join(source_dir, path)
    if not os.path.exists(copied):
        sys.exit(f"eco_design: FAIL {path} is not in {source_dir}")
    return copied


# Point the RTL, the model and the bench at the patched copy
design = dict(patched)
design["files"] = [in_copy(path) for path in patched["files"]]
design["inc"] = [in_copy(path) for path in patched["inc"]]
if patched["model"] is not None:
    design["model"] = in_copy(patched["model"])
bench = dict(patched["bench"])
for key in ("files", "inc", "data"):
    bench[key] = [in_copy(path) for path in bench[key]]
design["bench"] = bench

with open(output, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
print(f"eco_design: {output}, {len(design['files'])} RTL files and {len(bench['files'])} bench files "
      f"in {source_dir}, {len(bench['plusargs'])} bench runs")
