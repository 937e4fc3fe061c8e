# Antenna diodes at the block's inputs

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] spef_scale.tcl]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set failures {}

# Check the settings
foreach variable {DIODE_CELL DIODE_ROW_REACH DIODE_SETUP_MARGIN DIODE_HOLD_MARGIN DIODE_ANTENNA_ROUNDS
                  ECO_SETUP_ARGS ECO_HOLD_ARGS} {
  if { ![info exists ::env($variable)] } {
    puts "diodes: FAIL $variable is not set"
    exit 1
  }
}
set margins [dict create setup $::env(DIODE_SETUP_MARGIN) hold $::env(DIODE_HOLD_MARGIN)]
dict for {kind margin} $margins {
  if { ![string is double -strict $margin] || $margin < 0 } {
    puts "diodes: FAIL the $kind margin must be a time of at least 0 ns, not '$margin'"
    exit 1
  }
}

# Read both corners' libraries and the database of the timing ECO
foreach liberty [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
  read_liberty $liberty
}
read_db $results/5_4_eco.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
puts "diodes: read $results/5_4_eco.odb"
set diode_master [[ord::get_db] findMaster $::env(DIODE_CELL)]
if { $diode_master eq "NULL" } {
  puts "diodes: FAIL no cell $::env(DIODE_CELL) in the libraries"
  exit 1
}

# Write the start of the stage, which its own sign-off configuration compares with
write_def $results/5_4_eco.def
puts "diodes: wrote $results/5_4_eco.def"

# Extract the routed wires and scale them to each corner, as the views do
proc extract_corners { stage } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set typical $::env(RESULTS_DIR)/5_5_diodes_$stage.spef
  write_spef $typical
  foreach {corner factor} {slow 1.12 fast 0.88} {
    set spef $::env(RESULTS_DIR)/5_5_diodes_${stage}_$corner.spef
    set scaled [scale_capacitance $typical $spef $factor]
    read_spef -name ${stage}_$corner $spef
    puts "diodes: $stage, $corner corner: [file tail $spef], $scaled capacitances times $factor"
  }
}

# Choose the extraction. Sign-off's runs in OpenROAD on the DEF of the database, as the
# hand-off views do, and replaces the layout tool's own.
set extraction layout
if { [info exists ::env(ECO_EXTRACTION)] && $::env(ECO_EXTRACTION) ne "" } {
  set extraction $::env(ECO_EXTRACTION)
}
switch -- $extraction {
  layout {
    puts "diodes: parasitics from the layout tool's extraction"
  }
  signoff {
    source [file join [file dirname [info script]] signoff_parasitics.tcl]
    check_signoff_settings diodes
    proc extract_corners { stage } {
      extract_signoff_corners diodes 5_5_diodes $stage
    }
    puts "diodes: parasitics from sign-off's extraction, $::env(ECO_EXTRACTOR) on the DEF with $::env(ECO_EXTRACTION_RULES)"
  }
  default {
    puts "diodes: FAIL ECO_EXTRACTION must be layout or signoff, not '$extraction'"
    exit 1
  }
}

# Time a mode at both corners on the parasitics of one extraction
proc define_scenes { mode stage } {
  define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES) -spef ${stage}_slow
  define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES) -spef ${stage}_fast
}

# Find the worst slack of each mode and corner, and fail where nothing is timed
proc report_scenes { stage } {
  foreach mode {func shift} {
    foreach corner {slow fast} {
      foreach kind {max min} {
        set worst ""
        foreach path [find_timing_paths -path_delay $kind -scenes ${mode}_$corner -group_path_count 1] {
          set slack [get_property $path slack]
          if { $worst eq "" || $slack < $worst } {
            set worst $slack
          }
        }
        set check [expr { $kind eq "max" ? "setup" : "hold" }]
        if { $worst eq "" } {
          puts "diodes: FAIL $stage, $mode $corner: no $check path is timed"
          lappend ::failures "$stage $mode $corner $check untimed"
          continue
        }
        set ::worst($stage,$mode,$corner,$check) $worst
        puts [format "diodes: %s, %s %s: worst %s slack %+.3f ns" $stage $mode $corner $check $worst]
      }
    }
  }
}

# Keep a failed database apart from the final stages, and stop
proc stop_on_failures {} {
  if { [llength $::failures] } {
    write_db $::env(RESULTS_DIR)/5_5_diodes_failed.odb
    puts "diodes: FAIL [join $::failures {, }]; wrote $::env(RESULTS_DIR)/5_5_diodes_failed.odb"
    exit 1
  }
}

# Constrain both modes on the extraction of the routed database
extract_corners before
set ::clock_tree_built 1
set modes [dict create func $::env(FUNC_SDC_FILE) shift $::env(SHIFT_SDC_FILE)]
dict for {mode sdc} $modes {
  set_mode $mode
  define_scenes $mode before
  source $sdc
  set_propagated_clock [all_clocks]
}
report_scenes before

# Take the fill out, so that the diodes and any hold cell find room
remove_fillers

# Note each cell's master and place and each net's pins, to find what the stage changes
proc net_pins { net } {
  set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set start_nets [dict create]
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set start_nets [$net getName] [net_pins $net]
  }
}

# Find the signal inputs whose net has no diode. A diode that the antenna repair put
# beside the input's gate protects that gate from the chip's wire too, so it stays
# and the input gets no second one.
proc has_diode { net } {
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL" } {
      return 1
    }
  }
  return 0
}
proc pin_center { bterm } {
  set box [$bterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
set inputs {}
set kept 0
foreach bterm [lsort -command { apply {{a b} { string compare [$a getName] [$b getName] }} } [$block getBTerms]] {
  if { [$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [has_diode [$bterm getNet]] } {
    incr kept
  } else {
    lappend inputs $bterm
  }
}
puts "diodes: [expr { $kept + [llength $inputs] }] signal inputs, $kept with a diode on their net,\
  [llength $inputs] without"

# Map the free sites of the rows near the pins. Cells, macros and hard blockages
# take room; fill is already out.
set reach [expr { round($::env(DIODE_ROW_REACH) * $units) }]
set pin_rows [lsort -unique [lmap bterm $inputs { lindex [pin_center $bterm] 1 }]]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set middle [expr { ([$box yMin] + [$box yMax]) / 2 }]
  foreach y $pin_rows {
    if { abs($middle - $y) <= $reach } {
      lappend rows $row
      break
    }
  }
}
set taken [dict create]
foreach row $rows {
  dict set taken [$row getName] {}
}
proc take_room { rows box } {
  foreach row $rows {
    set row_box [$row getBBox]
    if { [$box xMin] < [$row_box xMax] && [$box xMax] > [$row_box xMin]
         && [$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin] } {
      dict lappend ::taken [$row getName] [list [$box xMin] [$box xMax]]
    }
  }
}
foreach inst [$block getInsts] {
  take_room $rows [$inst getBBox]
}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    take_room $rows [$blockage getBBox]
  }
}

# Find the free place in a row nearest a point, on the site grid, or an empty list
proc nearest_place { row width x } {
  set row_box [$row getBBox]
  set step [$row getSpacing]
  set origin [$row_box xMin]
  set spans [lsort -integer -index 0 [dict get $::taken [$row getName]]]
  set best {}
  set start $origin
  foreach span [concat $spans [list [list [$row_box xMax] [$row_box xMax]]]] {
    lassign $span left right
    set first [expr { $origin + (($start - $origin + $step - 1) / $step) * $step }]
    set last [expr { $origin + (($left - $width - $origin) / $step) * $step }]
    if { $last >= $first } {
      set wanted [expr { $origin + round(double($x - $width / 2 - $origin) / $step) * $step }]
      set place [expr { min(max($wanted, $first), $last) }]
      if { $best eq "" || abs($place + $width / 2 - $x) < abs($best + $width / 2 - $x) } {
        set best $place
      }
    }
    set start [expr { max($start, $right) }]
  }
  return $best
}

# Insert a diode on each such input and place it on the free sites nearest its pin
set width [$diode_master getWidth]
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set diodes {}
set diode_places [dict create]
set index 0
foreach bterm $inputs {
  lassign [pin_center $bterm] x y
  set choice {}
  foreach row $rows {
    set place [nearest_place $row $width $x]
    if { $place eq "" } {
      continue
    }
    set row_box [$row getBBox]
    set distance [expr { abs($place + $width / 2 - $x) + abs(([$row_box yMin] + [$row_box yMax]) / 2 - $y) }]
    if { $choice eq "" || $distance < [lindex $choice 0] } {
      set choice [list $distance $row $place]
    }
  }
  if { $choice eq "" } {
    puts "diodes: FAIL no free place within $::env(DIODE_ROW_REACH) um of the rows for [$bterm getName]"
    lappend failures "no place for a diode on [$bterm getName]"
    continue
  }
  lassign $choice distance row place
  set name input_diode_$index
  incr index
  set inst [odb::dbInst_create $block $diode_master $name]
  $inst setOrient [$row getOrient]
  $inst setLocation $place [[$row getBBox] yMin]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect [$bterm getNet]
  dict lappend taken [$row getName] [list $place [expr { $place + $width }]]
  dict set diode_places $name [list $bterm $place [[$row getBBox] yMin]]
  lappend diodes $inst
  puts [format "diodes: %s on %s, in row %s at (%.2f, %.2f) um, %.2f um from the pin" $name [$bterm getName] \
    [$row getName] [expr { double($place) / $units }] [expr { double([[$row getBBox] yMin]) / $units }] \
    [expr { double($distance) / $units }]]
}
stop_on_failures

# Lock every placed cell through the repair where ECO_LOCK_CELLS is set. Sizing a cell that
# lacks room otherwise pushes a neighbour aside, which the check of moved cells below refuses.
set repair_locked {}
if { [info exists ::env(ECO_LOCK_CELLS)] && $::env(ECO_LOCK_CELLS) } {
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend repair_locked $inst
    }
  }
  puts "diodes: [llength $repair_locked] cells locked through the repair"
}

# Repair setup, then hold, against the stage's margins, with the clock tree as built
repair_timing -setup -setup_margin [dict get $margins setup] -skip_last_gasp {*}$::env(ECO_SETUP_ARGS) -verbose
repair_timing -hold -hold_margin [dict get $margins hold] {*}$::env(ECO_HOLD_ARGS) -verbose
foreach inst $repair_locked {
  if { [$inst getPlacementStatus] eq "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}

# Legalize the diodes and the new and resized cells while every other cell is locked
proc lock_start_cells {} {
  set held {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $::start_cells $name]
         && [lindex [dict get $::start_cells $name] 0] eq [[$inst getMaster] getName] } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  return $held
}
proc release_cells { held } {
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
set held [lock_start_cells]
detailed_placement
release_cells $held
check_placement -verbose

# List the inserted, resized, removed and moved cells, and the diodes that legalization moved
proc list_changes {} {
  set ::inserted {}
  set ::resized {}
  set moved {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if { ![dict exists $::start_cells $name] } {
      lappend ::inserted $name
      continue
    }
    lassign [dict get $::start_cells $name] start_master x y orient
    if { $start_master ne $master } {
      lappend ::resized $name
      puts "diodes: resized $name from $start_master to $master"
    } elseif { [list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]] } {
      lappend moved $name
      puts "diodes: FAIL $name moved, though neither its master nor its pins changed"
    }
  }
  set ::removed {}
  foreach name [dict keys $::start_cells] {
    if { [$::block findInst $name] eq "NULL" } {
      lappend ::removed $name
      puts "diodes: removed $name ([lindex [dict get $::start_cells $name] 0])"
    }
  }
  if { [llength $moved] } {
    lappend ::failures "[llength $moved] start cells moved"
  }
}
list_changes
foreach name $inserted {
  set inst [$block findInst $name]
  if { [[$inst getMaster] getName] ne $::env(DIODE_CELL) } {
    puts "diodes: inserted $name ([[$inst getMaster] getName])"
  }
}
set farthest 0
foreach inst $diodes {
  lassign [dict get $diode_places [$inst getName]] bterm x y
  lassign [$inst getLocation] placed_x placed_y
  if { $placed_x != $x || $placed_y != $y } {
    puts [format "diodes: legalization moved %s from (%.2f, %.2f) to (%.2f, %.2f) um" [$inst getName] \
      [expr { double($x) / $units }] [expr { double($y) / $units }] \
      [expr { double($placed_x) / $units }] [expr { double($placed_y) / $units }]]
  }
  lassign [pin_center $bterm] pin_x pin_y
  set box [$inst getBBox]
  set distance [expr { abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y) }]
  set farthest [expr { max($farthest, $distance) }]
}
puts [format "diodes: the farthest diode stands %.2f um from its pin" [expr { double($farthest) / $units }]]

# Destroy the wires of each net whose pins changed or sit on a resized cell
proc reroute_changed_nets {} {
  set resized_nets [dict create]
  foreach name $::resized {
    foreach iterm [[$::block findInst $name] getITerms] {
      if { [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] } {
        dict set resized_nets [[$iterm getNet] getName] 1
      }
    }
  }
  set changed {}
  foreach net [$::block getNets] {
    set name [$net getName]
    if { [$net isSpecial] } {
      continue
    }
    if { [dict exists $resized_nets $name] || ![dict exists $::start_nets $name]
         || [dict get $::start_nets $name] ne [net_pins $net] } {
      lappend changed $name
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  return $changed
}
set rerouted [reroute_changed_nets]
puts "diodes: [llength $diodes] diodes and [expr { [llength $inserted] - [llength $diodes] }] other cells inserted,\
  [llength $resized] resized, [llength $removed] removed, [llength $rerouted] nets to route again"
foreach name $rerouted {
  puts "diodes: route again $name"
}

# Route the changed nets on the flow's layers
global_route -end_incremental
set route_arguments [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $reports/5_5_diodes_drc.rpt -verbose 1]
detailed_route {*}$route_arguments

# Repair the antenna violations that the new wires cause, with the start cells locked
set antenna_violations [check_antennas -report_file $reports/5_5_diodes_antennas.log]
set round 0
while { $antenna_violations != 0 && $round < $::env(DIODE_ANTENNA_ROUNDS) } {
  incr round
  puts "diodes: antenna repair, round $round, on $antenna_violations nets"
  set held [lock_start_cells]
  repair_antennas $::env(DIODE_CELL)
  release_cells $held
  detailed_route {*}$route_arguments
  set antenna_violations [check_antennas -report_file $reports/5_5_diodes_antennas.log]
}
if { $antenna_violations != 0 } {
  puts "diodes: FAIL $antenna_violations antenna violations after $round rounds of repair"
  lappend failures "antenna violations"
} else {
  puts "diodes: no antenna violation after $round rounds of repair"
}
if { ![design_is_routed -verbose] } {
  puts "diodes: FAIL the design has unrouted nets after detailed routing"
  lappend failures "unrouted nets"
}

# Check every signal input for a diode, and the start cells again after antenna repair
set bare {}
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] eq "INPUT" && [$bterm getSigType] ni {POWER GROUND} && ![has_diode [$bterm getNet]] } {
    lappend bare [$bterm getName]
  }
}
if { [llength $bare] } {
  puts "diodes: FAIL [llength $bare] signal inputs have no diode: [lrange $bare 0 9]"
  lappend failures "inputs without a diode"
}
if { $round } {
  list_changes
}

# Fill the rows again and join the supplies of the new cells
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Count the router's violations on the filled layout. The report lists one violation
# type line each, so a report with content but no such line cannot be read.
set drc_report $reports/5_5_diodes_drc_check.rpt
drt::check_drc -output_file $drc_report
if { ![file exists $drc_report] } {
  puts "diodes: FAIL the design rule check wrote no report"
  lappend failures "no design rule report"
} else {
  set report [open $drc_report]
  set text [read $report]
  close $report
  set violations [regexp -all -line {^\s*violation type:} $text]
  if { $violations == 0 && [string trim $text] ne "" } {
    puts "diodes: FAIL cannot read $drc_report"
    lappend failures "unread design rule report"
  } elseif { $violations } {
    puts "diodes: FAIL $violations design rule violations after routing, see $drc_report"
    lappend failures "design rule violations"
  } else {
    puts "diodes: no design rule violation in $drc_report"
  }
}

# Stop on a failed route, since the extraction refuses a layout with opens or shorts
stop_on_failures

# Time both modes again on a fresh extraction
extract_corners after
dict for {mode sdc} $modes {
  define_scenes $mode after
}
report_scenes after
report_checks -path_delay min -scenes {func_fast shift_fast} -format end -group_path_count 5

# Compare the slacks, and fail on any left under zero
puts "diodes: mode  corner check   before    after  margin"
foreach mode {func shift} {
  foreach corner {slow fast} {
    foreach check {setup hold} {
      if { ![info exists worst(before,$mode,$corner,$check)] || ![info exists worst(after,$mode,$corner,$check)] } {
        continue
      }
      set before $worst(before,$mode,$corner,$check)
      set after $worst(after,$mode,$corner,$check)
      set state [expr { $after < 0 ? "FAIL" : ($after < [dict get $margins $check] ? "under margin" : "met") }]
      puts [format "diodes: %-5s %-6s %-5s %+7.3f  %+7.3f  %s" $mode $corner $check $before $after $state]
      if { $after < 0 } {
        lappend failures "$mode $corner $check slack $after"
      }
    }
  }
}

# Write the database for the final stages, or keep a failed one apart from them
stop_on_failures
write_db $results/5_5_diodes.odb
puts "diodes: PASS, wrote $results/5_5_diodes.odb"
