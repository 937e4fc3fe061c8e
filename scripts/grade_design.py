# Design description of the 133 MHz grade

import json
import sys

if len(sys.argv) != 5:
    sys.exit("grade_design: usage: grade_design.py DESIGN_JSON PERIOD_NS SDC OUTPUT")
source, period, sdc, output = sys.argv[1:]
with open(source) as file:
    design = json.load(file)

# Set the core clock's period and the grade's functional constraints
core = design["clocks"][0]
if core["port"] != "core_clk":
    sys.exit(f"grade_design: FAIL the first clock is {core['port']}, not core_clk")
core["period_ns"] = float(period)
core["target_ns"] = float(period)
design["flow"]["sdc"] = [sdc]

with open(output, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
print(f"grade_design: {output}, core_clk at {period} ns, constraints {sdc}")
