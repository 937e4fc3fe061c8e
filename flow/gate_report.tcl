# Clock gate report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
set corners {slow fast}
set block [ord::get_db_block]

# Read the parasitics of each corner, the final extraction's unless others are named
foreach corner $corners {
  if { [info exists ::env(GATE_SPEF_DIR)] } {
    read_spef -corner $corner [lindex [glob [file join $::env(GATE_SPEF_DIR) ${corner}_*.spef]] 0]
  } else {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
}

# Report each gate's enable slack, setup at the slow corner and hold at the fast one, its clock
# lead over the registers behind it, and how many registers it drives through its tree
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if { [llength $gates] == 0 } {
  utl::error FLW 180 "No clock gate in the design."
}
foreach gate $gates {
  set name [get_full_name $gate]
  set enable [get_pins $name/GATE]
  set setup [get_property [lindex [find_timing_paths -path_delay max -scenes slow -to $enable] 0] slack]
  set hold [get_property [lindex [find_timing_paths -path_delay min -scenes fast -to $enable] 0] slack]
  set count 0
  set sum 0.0
  set nets [list [[[$block findInst $name] findITerm GCLK] getNet]]
  while { $nets != {} } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
        lappend nets [[$inst findITerm X] getNet]
      } else {
        set sum [expr {$sum + [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]}]
        incr count
      }
    }
  }
  set gate_clock [get_property [get_pins $name/CLK] arrival_max_rise]
  set lead [expr {$count ? $sum / $count - $gate_clock : 0.0}]
  puts [format "Gate report: %-48s setup %+.3f ns slow, hold %+.3f ns fast, %5d sinks, clock %.3f ns ahead of them" \
    $name $setup $hold $count $lead]
}
