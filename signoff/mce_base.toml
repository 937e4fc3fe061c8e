# Netlist and layout of the base flow, which release 1.1's configurations judge
design = "design.json"

[files]
synth = "build/mce/synth/mce.v"
def = "build/mce/flow/results/ihp-sg13g2/mce/base/6_final.def"
gds = "build/mce/flow/results/ihp-sg13g2/mce/base/6_final.gds"
