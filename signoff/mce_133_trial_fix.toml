include = ["signoff/mce_133.limits.toml", "signoff/mce_power.toml", "signoff/mce_133_block.toml"]
name = "mce-133-trial-fix"

# A trial metal-only fix with the spares of release 1.5 at 133 MHz, which make
# release-1-5-trial-fix writes and judges with --only frozen. It is no release.
design = "build/mce/grade_133/design.json"

[files]
synth = "build/mce/grade_133/synth/mce.v"
def = "build/mce/flow/results/ihp-sg13g2/mce/trial_1_5_133/6_final.def"

# The trial changes only wires and vias: every cell of release 1.5 stays in its place
[frozen]
start = "build/mce/flow/results/ihp-sg13g2/mce/release_1_5_133/6_final.def"
# base_layers: the same cells in the same places, fill too, so only metal changed
# pins, pin_order, outline: the chip's floorplan holds them
keep = ["base_layers", "pins", "pin_order", "outline"]
