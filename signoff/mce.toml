include = ["signoff/mce.limits.toml", "signoff/mce_power.toml", "signoff/mce_block.toml", "signoff/mce_base.toml"]

[decks]
extra_rules = false

# Bench faults of the protocol-model cases and of the two RTL assertions. Together they take
# about 12 minutes, so they run at a release only.
[[fault]]
patch = "tests/cases/merge_keeps_words.patch"
release = true
fails = "bench:run/test=reset_chan"

[[fault]]
patch = "tests/cases/scan_passes_request.patch"
release = true
fails = "bench:run/test=order"

[[fault]]
patch = "tests/cases/bank_queue_kept_across_reset.patch"
release = true
fails = "bench:run/test=reset_core"

[[fault]]
patch = "tests/cases/scan_wait_takes_requests.patch"
release = true
fails = "bench:run/test=order"

[[fault]]
patch = "tests/cases/band_read_late.patch"
release = true
fails = "bench:run/test=order"

[[fault]]
patch = "tests/cases/bank_takes_one_request.patch"
release = true
fails = "bench:run/test=order"

[[fault]]
patch = "tests/cases/retirement_without_turn.patch"
release = true
fails = "bench:run/test=order"

# The chip's feed points are generated from the final DEF and committed as power sources
[[rebuilt]]
committed = "signoff/mce_power.toml"
built = "build/mce/views/mce_feed_points.toml"
