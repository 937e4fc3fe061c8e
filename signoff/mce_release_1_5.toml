include = ["signoff/mce.limits.toml", "signoff/mce_power.toml", "signoff/mce_block.toml"]
name = "mce-release-1-5"

# Release 1.3's patched copy of the RTL and testbench, which make release-1-3-sources writes.
# Release 1.5 keeps release 1.3's function, so the synthesis is release 1.2's patched synthesis.
design = "build/mce/release_1_3/design.json"

# Release 1.5 at 120 MHz: release 1.3's final database with the spare cells of its places file
[files]
synth = "build/mce/function_eco/synth/mce.v"
def = "build/mce/flow/results/ihp-sg13g2/mce/release_1_5/6_final.def"
gds = "build/mce/flow/results/ihp-sg13g2/mce/release_1_5/6_final.gds"

# The stage adds the spares and their hold nets and changes nothing of release 1.3's database
[frozen]
start = "build/mce/flow/results/ihp-sg13g2/mce/release_1_3/6_final.def"
# logic, clock_tree: every start cell keeps its pins' nets, and no clock cell changes
# pins, pin_order, outline: frozen at the RTL freeze, and the chip's floorplan holds them
# placement: the spares take only sites where fill stood, and no start cell moves
keep = ["logic", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The spares and their holding ties are cells that the start does not have. Sign-off does not
# compare fill cells, so the fill that the spares replace takes no entry: with FILLER_* listed
# too, the frozen check fails on an exception that matches no change.
except = ["spare_*"]
reason = "the spare cells of release 1.5 and the tie cells that hold their inputs, new cells on sites where only fill stood, with new nets of their own"

# The stage moves, sizes and removes no cell of the start
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# The router may move only wires that cross a spare on Metal1 or Metal2, which
# scripts/spare_routes.py counts on the start DEF (Plan of the media-cache engine, section Spare cells)
[[goal]]
figure = "nets_rerouted"
max = 1539

# Setup and hold keep the margins of the post-route stages
[[goal]]
figure = "setup_slack_ns"
min = 0.2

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

# The chip's feed points, from release 1.5's final DEF, which keeps release 1.1's grid
[[rebuilt]]
committed = "signoff/mce_power.toml"
built = "build/mce/views_1_5/mce_feed_points.toml"
