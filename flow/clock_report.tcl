# Clock tree report

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Spread of the late arrivals at the flops of each clock, slow corner
foreach clock {core_clk chan_clk} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set cell [get_property [get_property $pin instance] ref_name]
    if { [string match RM_IHPSG13_* $cell] || [string match *lgcp* $cell] } {
      continue
    }
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  set sum 0.0
  foreach arrival $arrivals {
    set sum [expr {$sum + $arrival}]
  }
  set mean($clock) [expr {$sum / [llength $arrivals]}]
  puts [format "Clock report: %s, %d flops, late arrival %.3f to %.3f ns, mean %.3f ns, spread %.3f ns" \
    $clock [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $mean($clock) \
    [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}

# Offsets of the macro clock pins from the mean of their clock
foreach macro [$block getInsts] {
  if { ![[$macro getMaster] isBlock] } {
    continue
  }
  foreach pin_name {A_CLK B_CLK} {
    set iterm [$macro findITerm $pin_name]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
      continue
    }
    set pin [get_pins [$macro getName]/$pin_name]
    set clock [get_property [lindex [get_property $pin clocks] 0] name]
    set arrival [get_property $pin arrival_max_rise]
    puts [format "Clock report: %s/%s on %s, late arrival %.3f ns, %+.3f ns from the mean" \
      [$macro getName] $pin_name $clock $arrival [expr {$arrival - $mean($clock)}]]
  }
}
report_clock_latency -corner slow
report_clock_latency -corner fast
report_clock_skew -corner slow
report_clock_skew -hold -corner fast

# Share of hold buffers and delay cells in the standard-cell area
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] != "CORE" } {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  set cell_area [expr {$cell_area + $area}]
  if { [string match hold* [$inst getName]] || [string match sg13g2_dlygate* [$master getName]] } {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
puts [format "Clock report: %d hold buffers and delay cells, %.0f um2, %.2f%% of %.0f um2 of standard cells" \
  $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]

# Worst paths at both corners
report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner {slow fast} {
  puts "Clock report: worst setup and hold paths at the $corner corner"
  report_checks -path_delay max -scenes $corner -format end
  report_checks -path_delay min -scenes $corner -format end
}
