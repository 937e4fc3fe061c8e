# Merge word register without its reset, against the RTL at the merge's outputs

[tasks]
rules
reach
scan_reset

[options]
rules: mode prove
reach: mode cover
scan_reset: mode bmc
multiclock on
depth 40
reach: depth 80
scan_reset: expect fail

[engines]
smtbmc yices

[script]
read_slang -f files.f --top word_valid_reset_probe
read_verilog -formal word_valid_reset_formal.v
rules: chparam -set RESET_RULES 1 word_valid_reset_formal
reach: chparam -set RESET_RULES 1 word_valid_reset_formal
scan_reset: chparam -set RESET_RULES 0 word_valid_reset_formal
prep -top word_valid_reset_formal

[file files.f]
mce_sync.sv
mce_reset_sync.sv
mce_resets.sv
mce_skid.sv
mce_crc32.sv
mce_clock_gate.sv
mce_merge.sv
mce_merge_without_word_reset.sv
clock_gate_model.v
word_valid_reset_probe.sv

[files]
build/mce/release_1_3/src/rtl/mce_sync.sv
build/mce/release_1_3/src/rtl/mce_reset_sync.sv
build/mce/release_1_3/src/rtl/mce_resets.sv
build/mce/release_1_3/src/rtl/mce_skid.sv
build/mce/release_1_3/src/rtl/mce_crc32.sv
build/mce/release_1_3/src/rtl/mce_clock_gate.sv
build/mce/release_1_3/src/rtl/mce_merge.sv
build/mce/release_1_3/formal/mutant/mce_merge_without_word_reset.sv
tests/clock_gate_model.v
tests/word_valid_reset_probe.sv
tests/word_valid_reset_formal.v
