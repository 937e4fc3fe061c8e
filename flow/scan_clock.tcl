# Scan clock balance

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Find the clock muxes on the scan clock and the functional clock each one passes,
# by the clock_source of the tree preparation
set scan_net [[$block findBTerm scan_clk] getNet]
set nets [list $scan_net]
set muxes {}
set mux_copies {}
while { $nets != {} } {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [[$iterm getMTerm] getName] == "A1" } {
      set functional [clock_source [[$inst findITerm A0] getNet]]
      dict set muxes $functional $inst
      dict lappend mux_copies $functional $inst
    } elseif { [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      set port_buffer $inst
      lappend nets [[$inst findITerm X] getNet]
    }
  }
}
if { [lsort [dict keys $muxes]] != {chan_clk core_clk} } {
  utl::error FLW 170 "The scan clock reaches the muxes of [dict keys $muxes], not of core_clk and chan_clk."
}

# Measure the tree behind each mux, from its output to the mean of its flops
proc tree_delay { clock mux } {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set cell [get_property [get_property $pin instance] ref_name]
    if { [string match RM_IHPSG13_* $cell] || [string match *lgcp* $cell] } {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count - [get_property [get_pins [$mux getName]/X] arrival_max_rise]}]
}

# Time the scan clock at both mux inputs with a clock of its own, taken away again
proc scan_input_gap { muxes } {
  create_clock -name scan_probe -period 40.0 [get_ports scan_clk]
  set_propagated_clock [get_clocks scan_probe]
  estimate_parasitics -placement
  set core [get_property [get_pins [[dict get $muxes core_clk] getName]/A1] arrival_max_rise]
  set chan [get_property [get_pins [[dict get $muxes chan_clk] getName]/A1] arrival_max_rise]
  delete_clock [get_clocks scan_probe]
  return [expr {$chan - $core}]
}

estimate_parasitics -placement
set needed [expr {[tree_delay core_clk [dict get $muxes core_clk]] - [tree_delay chan_clk [dict get $muxes chan_clk]]}]
puts [format "Scan clock: the core_clk tree is %.3f ns longer than the chan_clk tree" $needed]

# Give the chan_clk mux a branch of its own, buffered halfway down from the port
# buffer, and a delay cell beside the mux that makes up the rest
set chan_mux [dict get $muxes chan_clk]
set chan_input [$chan_mux findITerm A1]
$chan_input disconnect
lassign [[$port_buffer findITerm X] getAvgXY] found start_x start_y
lassign [$chan_input getAvgXY] found end_x end_y
set driver_net [[$port_buffer findITerm X] getNet]
set repeater [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] scan_clock_repeater]
$repeater setLocation [expr {($start_x + $end_x) / 2}] [expr {($start_y + $end_y) / 2}]
$repeater setPlacementStatus PLACED
[$repeater findITerm A] connect $driver_net
set branch [odb::dbNet_create $block scan_clock_branch]
[$repeater findITerm X] connect $branch
set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] scan_clock_delay]
$delay setLocation $end_x [expr {$end_y + round(10 * $units)}]
$delay setPlacementStatus PLACED
[$delay findITerm A] connect $branch
set delayed [odb::dbNet_create $block scan_clock_delayed]
[$delay findITerm X] connect $delayed
$chan_input connect $delayed

# Feed every copy of the chan_clk mux from the delayed branch too, since the tree builder
# may have split the mux to share out its loads
foreach copy [dict get $mux_copies chan_clk] {
  if { $copy != $chan_mux } {
    [$copy findITerm A1] disconnect
    [$copy findITerm A1] connect $delayed
    puts "Scan clock: [$copy getName] is a copy of the chan_clk mux and takes the delayed branch too"
  }
}
$port_buffer swapMaster [[ord::get_db] findMaster sg13g2_buf_8]

# Choose the cell beside the mux whose delay brings the two trees level. SCAN_CLOCK_REPEATERS may
# name sizes of the halfway repeater to try with each, for a finer step; by default it stays a buf_8.
set repeaters sg13g2_buf_8
if { [info exists ::env(SCAN_CLOCK_REPEATERS)] && $::env(SCAN_CLOCK_REPEATERS) ne "" } {
  set repeaters $::env(SCAN_CLOCK_REPEATERS)
}
set best ""
foreach size $repeaters {
  if { [llength $repeaters] > 1 } {
    $repeater swapMaster [[ord::get_db] findMaster $size]
  }
  foreach master {sg13g2_buf_8 sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} {
    $delay swapMaster [[ord::get_db] findMaster $master]
    set error [expr {[scan_input_gap $muxes] - $needed}]
    if { $best == "" || abs($error) < abs([lindex $best 1]) } {
      set best [list $master $error $size]
    }
  }
}
if { [llength $repeaters] > 1 } {
  $repeater swapMaster [[ord::get_db] findMaster [lindex $best 2]]
}
$delay swapMaster [[ord::get_db] findMaster [lindex $best 0]]
foreach inst [list $port_buffer $repeater $delay] {
  set_dont_touch [get_cells [$inst getName]]
}
foreach net [list $driver_net $branch $delayed] {
  set_dont_touch [get_nets [$net getName]]
}
puts [format "Scan clock: %s beside the chan_clk mux, the trees %+.3f ns apart in shift" \
  [lindex $best 0] [lindex $best 1]]
if { [llength $repeaters] > 1 } {
  puts "Scan clock: the halfway repeater is a [lindex $best 2]"
}
estimate_parasitics -placement
