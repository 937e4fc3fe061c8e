# Timing model of one corner

set views $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
source [file join [file dirname [info script]] views_liberty.tcl]

# Read the cells and macros of this corner alone
foreach file [corner_liberty $corner] {
  read_liberty $file
}

# Time the routed block on this corner's parasitics
read_db $::env(VIEWS_DATABASE)
read_spef $views/mce_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# Report the mean clock arrival that the port budgets count from
foreach clock {core_clk chan_clk} {
  puts [format "views: %s: mean arrival of %s at its registers %.3f ns" $corner $clock [mean_clock_arrival $clock]]
}

# Write the model
write_timing_model -library_name mce_$corner $views/mce_$corner.lib
puts "views: wrote $views/mce_$corner.lib"
