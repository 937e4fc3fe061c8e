include = ["signoff/mce.limits.toml", "signoff/mce_power.toml", "signoff/mce_block.toml"]

[decks]
extra_rules = false
