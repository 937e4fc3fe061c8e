include = "signoff/mce.limits.toml"
design = "design.json"

[files]
synth = "build/mce/synth/mce.v"
def = "build/mce/flow/results/ihp-sg13g2/mce/base/6_final.def"
gds = "build/mce/flow/results/ihp-sg13g2/mce/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mce_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
