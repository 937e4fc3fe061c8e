# Scan shift mode of mce

# scan_clk, which reaches every register through both clock muxes
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.25 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold scan_mode high, so that both clock muxes pass scan_clk and the reset synchronizers are bypassed
set_case_analysis 1 [get_ports scan_mode]
# Hold scan_en high, so that every register shifts and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

# Every data port
set timed_inputs [get_ports -filter "direction == input" {bm_* fmt_* scan_mode scan_en scan_in*}]
set_input_delay {*}$scan_outside -max 10.0 $timed_inputs
set_input_delay {*}$scan_outside -min 0.0 $timed_inputs

set timed_outputs [all_outputs]
set_output_delay {*}$scan_outside -max 10.0 $timed_outputs
set_output_delay {*}$scan_outside -min 0.0 $timed_outputs

# Reset ports
set reset_ports [get_ports {core_rst_n chan_rst_n}]
# The tester holds both resets inactive while it shifts, and in this mode they reach every
# register through the synchronizer bypass. Bound them as asynchronous inputs.
set_max_delay 10.0 -ignore_clock_latency -from $reset_ports
# Cut removal at the ports, since the resets stay inactive through the whole shift.
set_false_path -hold -from $reset_ports
