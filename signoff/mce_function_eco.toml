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
# logic: changes by design, and the equivalence checks cover it
# pins, pin_order, outline: frozen at the RTL freeze, and the chip's floorplan holds them
# placement: the stage locks every start cell while it places the new ones
# clock_tree: the skew schedule was signed off on this tree. The 22 new registers hang on it,
# and 4 new buffers copy the two levels of the merge's gated tree above them, since every
# leaf and the net above it near them had the library's 8 loads.
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["eco_clock_buffer_*", "u_merge.band_read_sent_q*", "u_merge.drop_count_q*", "u_merge.drop_counted_q*",
          "u_merge.drop_wait_q*", "u_merge.fetch_sent_q*"]
reason = "the registers that the RTL patch adds, clocked from the merge's gated tree, and the clock buffers that carry them"

# The stage adds 1,233 cells: 848 of the patch, 22 scan delay cells, 22 fan-out buffers and
# 4 clock buffers, and 337 from its timing repair. Fill and tap cells are not counted.
[[goal]]
figure = "cells_added"
max = 1233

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
# rtl.patch changes the lines around this fault's, so it is planted as an ECO patch of its own
[[fault]]
patch = "tests/cases/function_eco_merge_keeps_words.patch"
build = "make function-eco-sources"
release = true
fails = "bench:run/test=random,seed=2,then=stray"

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
