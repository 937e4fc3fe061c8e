include = ["signoff/mce_133.limits.toml", "signoff/mce_power.toml", "signoff/mce_133_block.toml"]
name = "mce-133-release-1-6"

# Release 1.6's patched copy of the RTL and testbench with core_clk at 7.5 ns, which
# make release-1-6-133-sources writes
design = "build/mce/release_1_6_133/design.json"

# Release 1.6 at 133 MHz: the grade's release 1.5 final database with the fix wired on its
# spares. The netlist that equivalence compares is the synthesis of the patched RTL at 7.5 ns.
[files]
synth = "build/mce/release_1_6_133/synth/mce.v"
def = "build/mce/flow/results/ihp-sg13g2/mce/release_1_6_133/6_final.def"
gds = "build/mce/flow/results/ihp-sg13g2/mce/release_1_6_133/6_final.gds"

# The fix only rewires spare cells and existing pins, on the metal layers
[frozen]
start = "build/mce/flow/results/ihp-sg13g2/mce/release_1_5_133/6_final.def"
# base_layers: the same cells in the same places, spares and fill too, so that only metal changes
# pins, pin_order, outline: release 1.3's, which the grade keeps and the chip's floorplan holds
keep = ["base_layers", "pins", "pin_order", "outline"]

# The fix adds, removes, moves and sizes no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The ceiling of the Plan of the media-cache engine, section Metal-only fix of release 1.6
[[goal]]
figure = "nets_rerouted"
max = 54

# Setup and hold keep the margins of the post-route stages
[[goal]]
figure = "setup_slack_ns"
min = 0.2

[[goal]]
figure = "hold_slack_ns"
min = 0.05

[decks]
extra_rules = false

# The bench faults of release 1.3, on release 1.6's copy. Each patch is planted in rtl/, and the
# build applies release 1.2's, release 1.3's and release 1.6's patches over it in the copy of the sources.
[[fault]]
patch = "tests/cases/function_eco_merge_keeps_words.patch"
build = "make release-1-6-133-sources"
release = true
fails = "bench:run/test=random,seed=2,then=stray"

[[fault]]
patch = "tests/cases/scan_passes_request.patch"
build = "make release-1-6-133-sources"
release = true
fails = "bench:run/test=order"

[[fault]]
patch = "tests/cases/bank_queue_kept_across_reset.patch"
build = "make release-1-6-133-sources"
release = true
fails = "bench:run/test=reset_core"

[[fault]]
patch = "tests/cases/scan_wait_takes_requests.patch"
build = "make release-1-6-133-sources"
release = true
fails = "bench:run/test=order"

[[fault]]
patch = "tests/cases/band_read_late.patch"
build = "make release-1-6-133-sources"
release = true
fails = "bench:run/test=order"

[[fault]]
patch = "tests/cases/bank_takes_one_request.patch"
build = "make release-1-6-133-sources"
release = true
fails = "bench:run/test=order"

[[fault]]
patch = "tests/cases/retirement_without_turn.patch"
build = "make release-1-6-133-sources"
release = true
fails = "bench:run/test=order"

[[fault]]
patch = "tests/cases/drop_count_counts_popped_word.patch"
build = "make release-1-6-133-sources"
release = true
fails = "bench:run/test=random,seed=2,then=stray"

# Release 1.6's fix taken out: a band read taken one word early completes with status 0 and retires its extents
[[fault]]
patch = "tests/cases/release_1_6_fix_removed.patch"
build = "make release-1-6-133-sources"
release = true
fails = "bench:run/test=random,seed=2,then=stray"

# The chip's feed points, from the grade's release 1.6 final DEF, which keeps release 1.1's grid
[[rebuilt]]
committed = "signoff/mce_power.toml"
built = "build/mce/views_1_6_133/mce_feed_points.toml"
