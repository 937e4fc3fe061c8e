include = ["signoff/mce_133.limits.toml", "signoff/mce_power.toml", "signoff/mce_133_block_1_8.toml"]
name = "mce-133-release-1-8"

# Release 1.8's patched copy of the RTL and testbench with core_clk at 7.5 ns, which
# make release-1-8-133-sources writes
design = "build/mce/release_1_8_133/design.json"

# Release 1.8 at 133 MHz: a new build of the grade's base layers from release 1.8's RTL over
# release 1.6's, synthesized at 7.5 ns, with release 1.5's spare plan on its final database
[files]
synth = "build/mce/release_1_8_133/synth/mce.v"
def = "build/mce/flow/results/ihp-sg13g2/mce/release_1_8_133/6_final.def"
gds = "build/mce/flow/results/ihp-sg13g2/mce/release_1_8_133/6_final.gds"

# The chip's floorplan holds the outline, the pins and their order of release 1.7, which both
# grades keep from release 1.3
[frozen]
start = "build/mce/flow/results/ihp-sg13g2/mce/release_1_7/6_final.def"
keep = ["pins", "pin_order", "outline"]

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
# build applies the patches of releases 1.2, 1.3, 1.6 and 1.8 over it in the copy of the sources.
# rtl.patch changes the lines around this fault's, so it is planted as a patch of its own
[[fault]]
patch = "tests/cases/function_eco_merge_keeps_words.patch"
build = "make release-1-8-133-sources"
release = true
fails = "bench:run/test=random,seed=2,then=stray"

[[fault]]
patch = "tests/cases/scan_passes_request.patch"
build = "make release-1-8-133-sources"
release = true
fails = "bench:run/test=order"

[[fault]]
patch = "tests/cases/bank_queue_kept_across_reset.patch"
build = "make release-1-8-133-sources"
release = true
fails = "bench:run/test=reset_core"

[[fault]]
patch = "tests/cases/scan_wait_takes_requests.patch"
build = "make release-1-8-133-sources"
release = true
fails = "bench:run/test=order"

[[fault]]
patch = "tests/cases/band_read_late.patch"
build = "make release-1-8-133-sources"
release = true
fails = "bench:run/test=order"

[[fault]]
patch = "tests/cases/bank_takes_one_request.patch"
build = "make release-1-8-133-sources"
release = true
fails = "bench:run/test=order"

[[fault]]
patch = "tests/cases/retirement_without_turn.patch"
build = "make release-1-8-133-sources"
release = true
fails = "bench:run/test=order"

# Row D2 of the design review: the drop count loaded without the word popped at its loading edge.
# At 60 MHz a stray word one chan_clk edge before the BAND_READ is popped at that edge, and the
# pass then loses its first band word. rtl.patch adds the line, so the fault is a patch of its own.
[[fault]]
patch = "tests/cases/drop_count_counts_popped_word.patch"
build = "make release-1-8-133-sources"
release = true
fails = "bench:run/test=random,seed=2,then=stray"

# The out-of-step check taken out: a band read taken one word early completes with status 0 and
# retires its extents. rtl.patch of release 1.8 changes the lines of release 1.6's fault, so this
# one is planted after it.
[[fault]]
patch = "tests/cases/release_1_8_step_check_removed.patch"
build = "make release-1-8-133-sources"
release = true
fails = "bench:run/test=random,seed=2,then=stray"

# Release 1.8's repairs taken out one at a time, each caught by its own test
[[fault]]
patch = "tests/cases/release_1_8_resume_epoch_ignored.patch"
build = "make release-1-8-133-sources"
release = true
fails = "bench:run/test=saturate,then=resume"

[[fault]]
patch = "tests/cases/release_1_8_cancel_queue_ignored.patch"
build = "make release-1-8-133-sources"
release = true
fails = "bench:run/test=saturate,then=resume"

[[fault]]
patch = "tests/cases/release_1_8_status_step_late.patch"
build = "make release-1-8-133-sources"
release = true
fails = "bench:run/test=bubble,then=early_cached"

[[fault]]
patch = "tests/cases/release_1_8_reset_one_stage.patch"
build = "make release-1-8-133-sources"
release = true
fails = "bench:run/test=window,then=reset_ports"

# The chip's feed points, from release 1.8's final DEF at 133 MHz, which keeps release 1.1's grid
[[rebuilt]]
committed = "signoff/mce_power.toml"
built = "build/mce/views_1_8_133/mce_feed_points.toml"
