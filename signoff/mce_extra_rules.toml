include = ["signoff/mce.limits.toml", "signoff/mce_power.toml", "signoff/mce_block.toml", "signoff/mce_base.toml"]

# The front-end and latch-up parts of the extra rules each run on one core and did not end
# within the command's time-out of 180 minutes, so give every tool three times as long
patience = 3

# The kit's extra DRC rules, which a release of over 10,000 cells leaves out
[decks]
extra_rules = true
