# Functional mode of mce, 133 MHz grade

# core_clk
create_clock -name core_clk -period 7.5 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# chan_clk, timed at the fastest zone (100 MHz)
create_clock -name chan_clk -period 10.0 [get_ports chan_clk]
set_clock_uncertainty -setup 0.30 [get_clocks chan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks chan_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold scan_mode low, so that both clock muxes pass the functional clocks and the reset
# synchronizers are in use
set_case_analysis 0 [get_ports scan_mode]
# Hold scan_en low, so that every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set chan_outside [at_mean_arrival chan_clk]

# Buffer-manager interface
set bm_inputs [get_ports -filter "direction == input" bm_*]
set_input_delay {*}$core_outside -max 3.8 $bm_inputs
set_input_delay {*}$core_outside -min 0.0 $bm_inputs

set bm_outputs [get_ports -filter "direction == output" bm_*]
set_output_delay {*}$core_outside -max 3.8 $bm_outputs
set_output_delay {*}$core_outside -min 0.0 $bm_outputs

# Formatter interface
set fmt_inputs [get_ports -filter "direction == input" fmt_*]
set_input_delay {*}$chan_outside -max 4.0 $fmt_inputs
set_input_delay {*}$chan_outside -min 0.0 $fmt_inputs

set fmt_outputs [get_ports -filter "direction == output" fmt_*]
set_output_delay {*}$chan_outside -max 4.5 $fmt_outputs
set_output_delay {*}$chan_outside -min 0.0 $fmt_outputs

# Test interface, chains 0 to 6
set core_scan_inputs [get_ports {scan_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_outside -max 3.8 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs

set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside -max 3.8 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs

# Chain 7 holds the chan_clk registers, so its ports count against chan_clk.
set_input_delay {*}$chan_outside -max 3.8 [get_ports {scan_in[7]}]
set_input_delay {*}$chan_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$chan_outside -max 3.8 [get_ports {scan_out[7]}]
set_output_delay {*}$chan_outside -min 0.0 [get_ports {scan_out[7]}]

# Gray pointers into the first synchronizer stages
set pointer_stages [get_pins {u_rx_fifo.*stage1_q*/D u_tx_fifo.*stage1_q*/D}]
# The pointers cross between asynchronous clocks. Bound each to 5 ns, well under the shorter
# period, so that two bits of one pointer never reach their first stages a sending cycle apart.
set_max_delay 5.0 -ignore_clock_latency -to $pointer_stages
# Sample the pointers without a hold check, since the two clocks keep no phase.
set_false_path -hold -to $pointer_stages

# Flush requests into their synchronizers
set flush_stages [get_pins {u_resets.u_core_flush_sync.stage1_q*/D u_resets.u_chan_flush_sync.stage1_q*/D}]
# Each flush request is the other domain's synchronized reset, a level that crosses between
# asynchronous clocks. Bound it as the pointers are bounded.
set_max_delay 5.0 -ignore_clock_latency -to $flush_stages
# Sample the flush requests without a hold check, since the two clocks keep no phase.
set_false_path -hold -to $flush_stages

# Reset ports
set reset_ports [get_ports {core_rst_n chan_rst_n}]
# The resets are asynchronous to both clocks and in this mode reach only the first stage of
# their own synchronizer. Bound them from the ports as the pointers are bounded.
set_max_delay 5.0 -ignore_clock_latency -from $reset_ports
# Sample them without a hold check, since the clocks keep no phase with them.
set_false_path -hold -from $reset_ports
