# Drop count of the merge against the port rule on fmt_rd

[tasks]
rule_cover cover_task
reach cover_task
same_edge cover_task
settle cover_task

[options]
cover_task: mode cover
cover_task: depth 80
rule_cover: expect fail
rule_cover: depth 100
multiclock on

[engines]
cover_task: smtbmc yices

[script]
rule_cover: read_slang --top drop_count_probe -f files.f
reach: read_slang --top drop_count_probe -f files.f
same_edge: read_slang --top drop_count_probe -f files.f
settle: read_slang --top drop_count_probe -f settle.f
read_verilog -formal drop_count_formal.v
rule_cover: chparam -set CHECK 1 drop_count_formal
reach: chparam -set CHECK 2 drop_count_formal
same_edge: chparam -set CHECK 1 -set SAME_EDGE_WORD 1 -set CHAN_HALF_MIN 5 drop_count_formal
settle: chparam -set CHECK 1 drop_count_formal
prep -top drop_count_formal

[file files.f]
mce_sync.sv
mce_skid.sv
mce_sram_tp.sv
mce_crc32.sv
mce_clock_gate.sv
mce_cdc_fifo.sv
mce_fmt_port.sv
mce_merge.sv
clock_gate_model.v
drop_count_macro.sv
drop_count_probe.sv

[file settle.f]
drop_count_sync_settle.sv
mce_skid.sv
mce_sram_tp.sv
mce_crc32.sv
mce_clock_gate.sv
mce_cdc_fifo.sv
mce_fmt_port.sv
mce_merge.sv
clock_gate_model.v
drop_count_macro.sv
drop_count_probe.sv

[files]
build/mce/release_1_3/src/rtl/mce_sync.sv
build/mce/release_1_3/src/rtl/mce_skid.sv
build/mce/release_1_3/src/rtl/mce_sram_tp.sv
build/mce/release_1_3/src/rtl/mce_crc32.sv
build/mce/release_1_3/src/rtl/mce_clock_gate.sv
build/mce/release_1_3/src/rtl/mce_cdc_fifo.sv
build/mce/release_1_3/src/rtl/mce_fmt_port.sv
build/mce/release_1_3/src/rtl/mce_merge.sv
tests/clock_gate_model.v
tests/drop_count_macro.sv
tests/drop_count_sync_settle.sv
tests/drop_count_probe.sv
tests/drop_count_formal.v
