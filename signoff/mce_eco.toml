include = ["signoff/mce.limits.toml", "signoff/mce_power.toml", "signoff/mce_block.toml", "signoff/mce_base.toml"]
name = "mce-eco"

[decks]
extra_rules = false

# The timing ECO on the routed database adds and sizes hold cells and routes their
# nets again, and nothing else. The start is the routed database before it, as the
# ECO stage writes it.
[frozen]
start = "build/mce/flow/results/ihp-sg13g2/mce/base/5_3_fillcell.def"
# logic: only buffers and sizes may change, since the repair rebuilds no logic
# pins, outline: both are frozen at the RTL freeze
# clock_tree: the skew schedule was signed off on this tree
# placement: every cell of the start stays where it is, since the ECO locks them
# around legalization. Fill cells are not compared, so the fill that the ECO takes
# out and places again needs no exception.
keep = ["logic", "pins", "outline", "clock_tree", "placement"]

# The ECO removes and moves no cell of the start
[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The stage repairs hold to 0.05 ns on its own timing, and the lowest other reading of
# the same route lay 0.014 ns below the stage's
[[goal]]
figure = "hold_slack_ns"
min = 0.035
