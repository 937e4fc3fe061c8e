include = ["signoff/mce.limits.toml", "signoff/mce_power.toml", "signoff/mce_block.toml"]
name = "mce-release-1-3"

# The patched copy of the RTL and testbench, which make release-1-3-sources writes. The RTL is
# release 1.2's, so the synthesis is release 1.2's patched synthesis.
design = "build/mce/release_1_3/design.json"

# Release 1.3's layout: the setup repair of the functional ECO on release 1.2's final database
[files]
synth = "build/mce/function_eco/synth/mce.v"
def = "build/mce/flow/results/ihp-sg13g2/mce/release_1_3/6_final.def"
gds = "build/mce/flow/results/ihp-sg13g2/mce/release_1_3/6_final.gds"

# The stage sizes up 12 cells that release 1.2's functional ECO added, and touches no cell of
# release 1.1's final database, which it holds as dont_touch and locked.
[frozen]
start = "build/mce/flow/results/ihp-sg13g2/mce/function_eco/6_final.def"
# logic: the stage only sizes cells, so the netlist keeps every connection
# pins, pin_order, outline: frozen at the RTL freeze, and the chip's floorplan holds them
# clock_tree: the skew schedule was signed off on this tree, and no clock cell is sized
# placement: every cell that the repair leaves as it is stays locked while the new sizes are legalized
keep = ["logic", "pins", "pin_order", "outline", "placement", "clock_tree"]
# eco_g22, a NOR gate of release 1.2's copy of the take term, is sized from sg13g2_nor2_1 to
# sg13g2_nor2_2 and no longer fits its site, so the placer moves it to the nearest free one
except = ["eco_g22"]
reason = "a gate of release 1.2's functional ECO that the setup repair sized up, moved by the placer to the nearest site with room"

# The stage adds no cell and sizes 12 cells of release 1.2's functional ECO
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_resized"
max = 12

[[goal]]
figure = "cells_removed"
max = 0

# The one resized cell that did not fit in place
[[goal]]
figure = "cells_moved"
max = 1

# Setup keeps the margin of the timing ECO
[[goal]]
figure = "setup_slack_ns"
min = 0.2

# Hold at the fast corner keeps the margin of the timing ECO and of the diode stage
[[goal]]
figure = "hold_slack_ns"
min = 0.05

[decks]
extra_rules = false

# The bench faults of release 1.1 on the patched copy. Each patch is planted in rtl/, and the
# build applies release 1.2's and release 1.3's patches over it in the copy of the sources.
# rtl.patch changes the lines around this fault's, so it is planted as a patch of its own
[[fault]]
patch = "tests/cases/function_eco_merge_keeps_words.patch"
build = "make release-1-3-sources"
release = true
fails = "bench:run/test=random,seed=2,then=stray"

[[fault]]
patch = "tests/cases/scan_passes_request.patch"
build = "make release-1-3-sources"
release = true
fails = "bench:run/test=order"

[[fault]]
patch = "tests/cases/bank_queue_kept_across_reset.patch"
build = "make release-1-3-sources"
release = true
fails = "bench:run/test=reset_core"

[[fault]]
patch = "tests/cases/scan_wait_takes_requests.patch"
build = "make release-1-3-sources"
release = true
fails = "bench:run/test=order"

[[fault]]
patch = "tests/cases/band_read_late.patch"
build = "make release-1-3-sources"
release = true
fails = "bench:run/test=order"

[[fault]]
patch = "tests/cases/bank_takes_one_request.patch"
build = "make release-1-3-sources"
release = true
fails = "bench:run/test=order"

[[fault]]
patch = "tests/cases/retirement_without_turn.patch"
build = "make release-1-3-sources"
release = true
fails = "bench:run/test=order"

# Row D2 of the design review: the drop count loaded without the word popped at its loading edge.
# At 60 MHz a stray word one chan_clk edge before the BAND_READ is popped at that edge, and the
# pass then loses its first band word. rtl.patch adds the line, so the fault is a patch of its own.
[[fault]]
patch = "tests/cases/drop_count_counts_popped_word.patch"
build = "make release-1-3-sources"
release = true
fails = "bench:run/test=random,seed=2,then=stray"

# The chip's feed points, from release 1.3's final DEF, which keeps release 1.1's grid
[[rebuilt]]
committed = "signoff/mce_power.toml"
built = "build/mce/views/mce_feed_points.toml"
