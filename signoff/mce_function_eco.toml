include = ["signoff/mce.limits.toml", "signoff/mce_power.toml", "signoff/mce_block.toml"]
name = "mce-function-eco"

# The patched copy of the RTL and testbench, which make function-eco-sources writes, its
# synthesis, and the layout of the functional ECO on release 1.1's final database
design = "build/mce/function_eco/design.json"

[files]
synth = "build/mce/function_eco/synth/mce.v"
def = "build/mce/flow/results/ihp-sg13g2/mce/function_eco/6_final.def"
gds = "build/mce/flow/results/ihp-sg13g2/mce/function_eco/6_final.gds"

[decks]
extra_rules = false

# The ECO adds cells and rewires inputs of existing cells on release 1.1's final database
[frozen]
start = "build/mce/flow/results/ihp-sg13g2/mce/base/6_final.def"
# pins, pin_order, outline: frozen at the RTL freeze, and the chip's floorplan holds them
# placement: the stage locks every start cell while it legalizes the new ones. A start cell
# that the stage has to move goes under except, as the check prints its name, with the reason
# under reason. There is none.
keep = ["pins", "pin_order", "outline", "placement"]

# New cells, fill and tap cells aside. The goal records the count until the stage's first
# clean run gives its bound.
[[goal]]
figure = "cells_added"

# The ECO removes nothing: logic that the rewiring leaves without loads stays in place
[[goal]]
figure = "cells_removed"
max = 0

# Every start cell stays where it is, since the stage locks them
[[goal]]
figure = "cells_moved"
max = 0

# Hold at the fast corner keeps the margin of the timing ECO and of the diode stage
[[goal]]
figure = "hold_slack_ns"
min = 0.05

# The bench faults of release 1.1 on the patched copy. Each patch is planted in rtl/, and the
# build applies the ECO's patches over it in the copy of the sources.
[[fault]]
patch = "tests/cases/merge_keeps_words.patch"
build = "make function-eco-sources"
release = true
fails = "bench:run/test=reset_chan"

[[fault]]
patch = "tests/cases/scan_passes_request.patch"
build = "make function-eco-sources"
release = true
fails = "bench:run/test=order"

[[fault]]
patch = "tests/cases/bank_queue_kept_across_reset.patch"
build = "make function-eco-sources"
release = true
fails = "bench:run/test=reset_core"

[[fault]]
patch = "tests/cases/scan_wait_takes_requests.patch"
build = "make function-eco-sources"
release = true
fails = "bench:run/test=order"

[[fault]]
patch = "tests/cases/band_read_late.patch"
build = "make function-eco-sources"
release = true
fails = "bench:run/test=order"

[[fault]]
patch = "tests/cases/bank_takes_one_request.patch"
build = "make function-eco-sources"
release = true
fails = "bench:run/test=order"

[[fault]]
patch = "tests/cases/retirement_without_turn.patch"
build = "make function-eco-sources"
release = true
fails = "bench:run/test=order"

# The chip's feed points, from the ECO's final DEF, which keeps release 1.1's grid
[[rebuilt]]
committed = "signoff/mce_power.toml"
built = "build/mce/views/mce_feed_points.toml"
