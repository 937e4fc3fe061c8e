#!/usr/bin/env python3
# Deliberate test inputs for the read-back of the hand-off views only. Each kind writes a
# bad copy of one view, and `make views-faults` sees every check fail on its copy:
#   pin_moved            mce.lef with pin bm_cmd_valid one track (0.48 um) east
#   antenna_changed      the abstract with the gate area of bm_cmd_valid halved
#   antenna_stripped     mce.lef without any antenna area
#   diode_missing        mce.lef without the diffusion area of input bm_cmd_data[0]
#   sdc_stale_register   mce_func.sdc counting core_clk budgets from a register that the netlist lacks
#   sdc_budget_changed   mce_func.sdc with 3.6 ns in place of the first 3.8 ns input budget
#   sdc_helper_inline    the block's functional constraints with one budget that calls the
#                        sign-off helper inside the command, which the writer cannot replace
#   signoff_moved        sign-off's report with the setup slack of func at the slow corner
#                        11 ps higher, just beyond the read-back's tolerance
#   signoff_missing      sign-off's report without the hold slack of shift at the fast corner
#   slack_negative       a read-back's worst paths with the hold slack of the hand-off
#                        constraints at -0.005 ns

import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: handoff_views.py KIND INPUT OUTPUT")
kind, source, target = sys.argv[1:]
with open(source) as file:
    text = file.read()


# Change the first match of a pattern in one pin, or stop
def change_pin(pin, pattern, replace):
    global text
    block = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}$", text, re.M | re.S)
    if not block:
        sys.exit(f"handoff_views: no pin {pin} in {source}")
    changed, count = re.subn(pattern, replace, block.group(0), count=1, flags=re.M)
    if not count:
        sys.exit(f"handoff_views: nothing to change in pin {pin} of {source}")
    text = text[:block.start()] + changed + text[block.end():]


if kind == "pin_moved":
    def moved(match):
        left, bottom, right, top = (float(value) for value in match.groups())
        return f"RECT  {left + 0.48:.2f} {bottom:.2f} {right + 0.48:.2f} {top:.2f} ;"
    change_pin("bm_cmd_valid", r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", moved)
elif kind == "antenna_changed":
    change_pin("bm_cmd_valid", r"ANTENNAGATEAREA (\S+)",
               lambda match: f"ANTENNAGATEAREA {float(match.group(1)) / 2:.6f}")
elif kind == "antenna_stripped":
    text, count = re.subn(r"^\s*ANTENNA\w+ .*;\n", "", text, flags=re.M)
    if not count:
        sys.exit(f"handoff_views: no antenna area in {source}")
elif kind == "diode_missing":
    change_pin("bm_cmd_data[0]", r"^ *ANTENNADIFFAREA [^\n]*\n", "")
elif kind == "sdc_stale_register":
    text, count = re.subn(r"(-clock core_clk -reference_pin \[get_pins \{)([^}/]+)/", r"\1\2_removed/", text)
    if not count:
        sys.exit(f"handoff_views: no core_clk reference register in {source}")
elif kind == "sdc_budget_changed":
    text, count = re.subn(r"(set_input_delay .*-max) 3\.8 ", r"\1 3.6 ", text, count=1)
    if not count:
        sys.exit(f"handoff_views: no 3.8 ns input budget in {source}")
elif kind == "sdc_helper_inline":
    text, count = re.subn(r"\{\*\}\$core_outside", "{*}[at_mean_arrival core_clk]", text, count=1)
    if not count:
        sys.exit(f"handoff_views: no core_clk budget in {source}")
elif kind == "signoff_moved":
    text, count = re.subn(r'("setup_slack_func_slow_1p08V_125C_ns": )([-0-9.eE]+)',
                          lambda match: f"{match.group(1)}{float(match.group(2)) + 0.011:.6f}", text, count=1)
    if not count:
        sys.exit(f"handoff_views: no setup slack of func at the slow corner in {source}")
elif kind == "signoff_missing":
    text, count = re.subn(r'\s*"hold_slack_shift_fast_1p32V_m40C_ns": [-0-9.eE]+,', "", text, count=1)
    if not count:
        sys.exit(f"handoff_views: no hold slack of shift at the fast corner in {source}")
elif kind == "slack_negative":
    text, count = re.subn(r"^hold\t[-0-9.eE]+\t", "hold\t-0.005000\t", text, count=1, flags=re.M)
    if not count:
        sys.exit(f"handoff_views: no hold path in {source}")
else:
    sys.exit(f"handoff_views: unknown kind {kind}")

with open(target, "w") as file:
    file.write(text)
print(f"handoff_views: wrote {target}, {kind}")
