# Placement timing and congestion

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# Report the worst setup paths of both clocks and of both halves of the bank update loop
proc report_setup { title } {
  puts "Placement timing at the slow corner, $title"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_check_types -max_delay -corner slow -format end
  foreach clock {core_clk chan_clk} {
    report_checks -path_delay max -corner slow -path_group $clock -group_path_count 3 -fields {slew capacitance fanout}
  }
  puts "Read half of the update loop"
  report_checks -path_delay max -corner slow -through [get_pins {u_bank*.u_sram.u_macro/A_DOUT*}] -group_path_count 1
  puts "Write half of the update loop"
  report_checks -path_delay max -corner slow -to [get_pins {u_bank*.u_sram.u_macro/A_DIN*}] -group_path_count 1
}

# Time the placement from placement parasitics
estimate_parasitics -placement
report_setup "placement parasitics"

# Route globally for the congestion, then time again from the routes
global_route -allow_congestion -verbose -congestion_report_file $::env(REPORTS_DIR)/place_congestion.rpt
estimate_parasitics -global_routing
report_setup "global routing parasitics"
