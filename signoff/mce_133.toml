include = ["signoff/mce_133.limits.toml", "signoff/mce_power.toml", "signoff/mce_133_block.toml"]
name = "mce-133"

# Release 1.3's RTL and bench with core_clk at 7.5 ns, which make grade-133-sources writes. The
# bench and gate-level runs take the first clock's period, so they run at the grade's clock.
design = "build/mce/grade_133/design.json"

# The grade's synthesis at 7.5 ns and its layout in the flow variant grade_133
[files]
synth = "build/mce/grade_133/synth/mce.v"
def = "build/mce/flow/results/ihp-sg13g2/mce/grade_133/6_final.def"
gds = "build/mce/flow/results/ihp-sg13g2/mce/grade_133/6_final.gds"

# The grade is a drop-in for release 1.3's footprint
[frozen]
start = "build/mce/flow/results/ihp-sg13g2/mce/release_1_3/6_final.def"
# pins, pin_order, outline: the chip's floorplan keeps release 1.3's, so the grade takes them unchanged
keep = ["pins", "pin_order", "outline"]

# Setup and hold keep the margins of the project's post-route stages
[[goal]]
figure = "setup_slack_ns"
min = 0.2

[[goal]]
figure = "hold_slack_ns"
min = 0.05

[decks]
extra_rules = false

# The bench faults of release 1.3, on the grade's copy. Each patch is planted in rtl/, and the
# build applies release 1.2's and release 1.3's patches over it in the copy of the sources.
[[fault]]
patch = "tests/cases/function_eco_merge_keeps_words.patch"
build = "make grade-133-sources"
release = true
fails = "bench:run/test=random,seed=2,then=stray"

[[fault]]
patch = "tests/cases/scan_passes_request.patch"
build = "make grade-133-sources"
release = true
fails = "bench:run/test=order"

[[fault]]
patch = "tests/cases/bank_queue_kept_across_reset.patch"
build = "make grade-133-sources"
release = true
fails = "bench:run/test=reset_core"

[[fault]]
patch = "tests/cases/scan_wait_takes_requests.patch"
build = "make grade-133-sources"
release = true
fails = "bench:run/test=order"

[[fault]]
patch = "tests/cases/band_read_late.patch"
build = "make grade-133-sources"
release = true
fails = "bench:run/test=order"

[[fault]]
patch = "tests/cases/bank_takes_one_request.patch"
build = "make grade-133-sources"
release = true
fails = "bench:run/test=order"

[[fault]]
patch = "tests/cases/retirement_without_turn.patch"
build = "make grade-133-sources"
release = true
fails = "bench:run/test=order"

[[fault]]
patch = "tests/cases/drop_count_counts_popped_word.patch"
build = "make grade-133-sources"
release = true
fails = "bench:run/test=random,seed=2,then=stray"

# The chip's feed points, from the grade's final DEF, which keeps release 1.1's grid
[[rebuilt]]
committed = "signoff/mce_power.toml"
built = "build/mce/views_133/mce_feed_points.toml"
