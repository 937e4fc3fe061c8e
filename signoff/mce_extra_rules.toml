include = ["signoff/mce.limits.toml", "signoff/mce_power.toml", "signoff/mce_block.toml"]

# The kit's extra DRC rules, which a release of over 10,000 cells leaves out and
# which take over an hour at this size
[decks]
extra_rules = true
