include = ["signoff/mce.toml"]
name = "mce-diodes"

# The diode stage puts an antenna diode at every signal input whose net has none and routes
# those nets again, on the database of the timing ECO, which is release 1.0's routed design.
# It may add hold cells, and it sizes, moves and removes nothing.
[frozen]
start = "build/mce/flow/results/ihp-sg13g2/mce/base/5_4_eco.def"
# logic: the diodes carry no logic, and the hold cells are buffers
# pins, pin_order, outline: frozen at the RTL freeze, and the chip's floorplan holds them
# clock_tree: the skew schedule was signed off on this tree
# placement: the stage locks every start cell while it legalizes the new ones
keep = ["logic", "pins", "pin_order", "outline", "clock_tree", "placement"]

# The stage adds 19 hold cells. The count leaves out the 107 diodes, which carry no logic,
# as it leaves out fill and tap cells.
[[goal]]
figure = "cells_added"
max = 19

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Hold at the fast corner keeps the margin of the timing ECO
[[goal]]
figure = "hold_slack_ns"
min = 0.05
