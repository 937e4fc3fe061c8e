# Repair after the clock tree

# Hang the macro read clocks early
source [file join [file dirname [info script]] skew_schedule.tcl]

# Level the two trees for the scan clock
source [file join [file dirname [info script]] scan_clock.tcl]

# Read the constraints again, so that the port budgets follow the tree
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]

# Repair setup and hold on the built tree
estimate_parasitics -placement
repair_timing_helper

# Size the schedule buffers again on the repaired tree, and repair what that moved
size_schedule_buffers
repair_timing_helper
detailed_placement
check_placement -verbose

# Report the tree and the schedule
estimate_parasitics -placement
report_skew_schedule
source [file join [file dirname [info script]] clock_report.tcl]
