# Hold repair in shift

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 4_cts.sdc
set ::clock_tree_built 1

# Time the shift mode alone, in a session of its own, where both trees run on
# scan_clk and the paths between them are timed. The functional constraints cut
# hold on those crossings, so the flow's own repair never sees them.
set_mode shift
source $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -min

# Keep every cell at its size, since shift sees none of the functional setup paths
# that a smaller cell would slow down
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_size_down -verbose

# Legalize the new buffers and hand the tree on to global routing
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min
orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
