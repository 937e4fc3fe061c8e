# Spare cells on a grade's final database

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] signoff_parasitics.tcl]
source [file join [file dirname [info script]] spare_reach.tcl]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set failures {}
set stage_start [clock milliseconds]

# Check the settings
foreach variable {SPARE_START SPARE_START_DEF SPARE_START_SHA256 SPARE_START_CHECKSUM SPARE_PLACES
                  SPARE_SETUP_MARGIN SPARE_HOLD_MARGIN SPARE_TIE_FANOUT SPARE_ROUTES_SCRIPT SC_LEF} {
  if { ![info exists ::env($variable)] || $::env($variable) eq "" } {
    puts "spares: FAIL $variable is not set"
    exit 1
  }
}
check_signoff_settings spares
set margins [dict create setup $::env(SPARE_SETUP_MARGIN) hold $::env(SPARE_HOLD_MARGIN)]
dict for {kind margin} $margins {
  if { ![string is double -strict $margin] || $margin < 0 } {
    puts "spares: FAIL the $kind margin must be a time of at least 0 ns, not '$margin'"
    exit 1
  }
}
if { ![string is integer -strict $::env(SPARE_TIE_FANOUT)] || $::env(SPARE_TIE_FANOUT) < 1 } {
  puts "spares: FAIL SPARE_TIE_FANOUT must be a whole number of at least 1, not '$::env(SPARE_TIE_FANOUT)'"
  exit 1
}
foreach file [list $::env(SPARE_START) $::env(SPARE_START_DEF) $::env(SPARE_PLACES)] {
  if { ![file readable $file] } {
    puts "spares: FAIL cannot read $file"
    exit 1
  }
}

# Check that the start is the grade's final database
if { $::env(SPARE_START_SHA256) ne $::env(SPARE_START_CHECKSUM) } {
  puts "spares: FAIL the start DEF hashes to $::env(SPARE_START_SHA256), not to the grade's final\
    $::env(SPARE_START_CHECKSUM)"
  exit 1
}

# Read the places, then both corners' libraries and the start database
if { [catch { read_spare_places $::env(SPARE_PLACES) } message] } {
  puts "spares: FAIL $message"
  exit 1
}
puts "spares: read $::env(SPARE_PLACES): [llength $::spare_regions] regions, [dict size $::spare_groups] groups,\
  [dict size $::spare_cells] cells, [llength $::spare_ties] tied inputs"
foreach liberty [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
  read_liberty $liberty
}
read_db $::env(SPARE_START)
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
puts "spares: read $::env(SPARE_START), DEF $::env(SPARE_START_SHA256)"

# Keep a failed database apart, and stop
proc stop_on_failures {} {
  if { [llength $::failures] } {
    write_db $::env(RESULTS_DIR)/6_1_spares_failed.odb
    puts "spares: FAIL [join $::failures {, }]; wrote $::env(RESULTS_DIR)/6_1_spares_failed.odb"
    exit 1
  }
}

# Check the start routing
if { ![design_is_routed -verbose] } {
  puts "spares: FAIL the start database has unrouted or open nets"
  lappend failures "start unrouted"
}
stop_on_failures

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
            set end [get_full_name [get_property $path endpoint]]
          }
        }
        set check [expr { $kind eq "max" ? "setup" : "hold" }]
        if { $worst eq "" } {
          puts "spares: FAIL $stage, $mode $corner: no $check path is timed"
          lappend ::failures "$stage $mode $corner $check untimed"
          continue
        }
        set ::worst($stage,$mode,$corner,$check) $worst
        puts [format "spares: %s, %s %s: worst %s slack %+.3f ns at %s" $stage $mode $corner $check $worst $end]
      }
    }
  }
}

# Count pins over their limits
proc count_electrical { stage } {
  set ::electrical($stage) [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
  puts "spares: $stage, [join $::electrical($stage) {, }] pins over their slew, capacitance and fanout limits"
}

# Time both modes on the start database, with sign-off's extraction
extract_signoff_corners spares 6_1_spares before
set ::clock_tree_built 1
set modes [dict create func $::env(FUNC_SDC_FILE) shift $::env(SHIFT_SDC_FILE)]
dict for {mode sdc} $modes {
  set_mode $mode
  define_scenes $mode before
  source $sdc
  set_propagated_clock [all_clocks]
}
report_scenes before
stop_on_failures
count_electrical before

# Give the setup slack of each unit's register data pins, the room that a fix has
set cell_units [spare_units $block]
puts "spares: unit         D pins  worst ns  at least 0.5 / 1 / 2 / 3 ns of setup slack, worst of the scenes, before"
foreach unit [lsort -unique [dict values $cell_units]] {
  set slacks {}
  foreach pin [get_pins -quiet $unit.*/D] {
    set slack [get_property $pin slack_max]
    if { $slack ne "" && $slack < 1e9 } {
      lappend slacks $slack
    }
  }
  if { [llength $slacks] == 0 } {
    continue
  }
  set shares [lmap floor {0.5 1 2 3} {
    set count 0
    foreach slack $slacks { if { $slack >= $floor } { incr count } }
    format %.1f%% [expr { 100.0 * $count / [llength $slacks] }]
  }]
  puts [format "spares: %-12s %6d  %+7.3f   %s" $unit [llength $slacks] [lindex [lsort -real $slacks] 0] [join $shares " / "]]
}

# Give the worst setup slack of the registers at the plan's worst points
foreach pattern {u_merge.crc_q* u_merge.status_ok_q* u_bank0.read_entry_q* u_bank0.update_entry_q*} {
  set slacks [lmap pin [get_pins -quiet $pattern/D] { get_property $pin slack_max }]
  if { [llength $slacks] } {
    puts [format "spares: %-24s %4d D pins, worst setup slack %+.3f ns, worst of the scenes, before" $pattern \
      [llength $slacks] [lindex [lsort -real $slacks] 0]]
  } else {
    puts "spares: $pattern has no D pin"
  }
}

# Note every cell's master and place, fill aside, and every net's pins
proc net_pins { net } {
  set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
proc note_cells {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    if { ![[$inst getMaster] isFiller] } {
      dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $cells
}
set start_cells [note_cells]
set start_nets [dict create]
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set start_nets [$net getName] [net_pins $net]
  }
}

# Map each row's cells, fill aside, and the hard placement blockages
set row_of [dict create]
foreach row [$block getRows] {
  dict lappend row_of [[$row getBBox] yMin] $row
}
set taken [dict create]
set fill_of [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [[$inst getMaster] isFiller] } {
    dict lappend fill_of [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  } elseif { ![[$inst getMaster] isBlock] } {
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    set box [$blockage getBBox]
    dict for {y rows} $row_of {
      if { [$box yMin] < [[[lindex $rows 0] getBBox] yMax] && [$box yMax] > $y } {
        dict lappend taken $y [list [$box xMin] [$box xMax] "a placement blockage"]
      }
    }
  }
}

# Check each spare's place: a listed master, on a row's site grid in the row's
# orientation, and on sites that no cell, blockage or other spare takes
set spare_masters [dict create]
set orients [dict create N R0 S R180 FN MY FS MX]
dict for {name entry} $::spare_cells {
  lassign $entry master_name x y def_orient group
  set orient [expr { [dict exists $orients $def_orient] ? [dict get $orients $def_orient] : $def_orient }]
  set master [$db findMaster $master_name]
  if { $master eq "NULL" } {
    puts "spares: FAIL no cell $master_name for $name"
    lappend failures "no master $master_name"
    continue
  }
  dict set spare_masters $name $master
  if { [$block findInst $name] ne "NULL" } {
    puts "spares: FAIL the start database already holds a cell $name"
    lappend failures "name $name taken"
    continue
  }
  if { ![dict exists $row_of $y] } {
    puts "spares: FAIL $name at ([expr { double($x) / $units }], [expr { double($y) / $units }]) um stands on no row"
    lappend failures "$name off the rows"
    continue
  }
  set row [lindex [dict get $row_of $y] 0]
  foreach segment [dict get $row_of $y] {
    if { $x >= [[$segment getBBox] xMin] && $x < [[$segment getBBox] xMax] } {
      set row $segment
    }
  }
  set row_box [$row getBBox]
  set right [expr { $x + [$master getWidth] }]
  if { $x < [$row_box xMin] || $right > [$row_box xMax] || ($x - [$row_box xMin]) % [$row getSpacing]
       || $orient ne [$row getOrient] } {
    puts "spares: FAIL $name at ([expr { double($x) / $units }], [expr { double($y) / $units }]) um $orient is off\
      the sites of row [$row getName] ([$row getOrient])"
    lappend failures "$name off the sites"
    continue
  }
  set clash ""
  if { [dict exists $taken $y] } {
    foreach span [dict get $taken $y] {
      lassign $span left end owner
      if { $x < $end && $right > $left } {
        set clash $owner
        break
      }
    }
  }
  if { $clash ne "" } {
    puts "spares: FAIL the site at ([expr { double($x) / $units }], [expr { double($y) / $units }]) um for $name is\
      taken by $clash"
    lappend failures "site of $name taken"
    continue
  }
  dict lappend taken $y [list $x $right $name]
}
stop_on_failures

# Take out the fill under the spares
set fill_removed [dict create]
dict for {name entry} $::spare_cells {
  lassign $entry master_name x y
  set right [expr { $x + [[dict get $spare_masters $name] getWidth] }]
  if { ![dict exists $fill_of $y] } {
    continue
  }
  foreach span [dict get $fill_of $y] {
    lassign $span left end fill
    if { $x < $end && $right > $left && ![dict exists $fill_removed $fill] } {
      dict set fill_removed $fill 1
      odb::dbInst_destroy [$block findInst $fill]
    }
  }
}
puts "spares: took out [dict size $fill_removed] fill cells under the spares"

# Place the spares
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set counts [dict create]
dict for {name entry} $::spare_cells {
  lassign $entry master_name x y def_orient group
  set inst [odb::dbInst_create $block [dict get $spare_masters $name] $name]
  $inst setOrient [dict get $orients $def_orient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict incr counts $master_name
}

# Hold each listed input on its group's tie cell
set hold_nets [dict create]
foreach tie $::spare_ties {
  lassign $tie name pin holder
  set inst [$block findInst $name]
  set tie_inst [$block findInst $holder]
  if { $inst eq "NULL" || $tie_inst eq "NULL" || ![string match spare_* $holder] } {
    puts "spares: FAIL the tie line $name $pin $holder names a cell that the places do not list"
    lappend failures "tie of $name/$pin"
    continue
  }
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" || ![$iterm isInputSignal] } {
    puts "spares: FAIL $name has no input $pin"
    lappend failures "no input $name/$pin"
    continue
  }
  if { ![dict exists $hold_nets $holder] } {
    set outputs [lmap term [$tie_inst getITerms] { expr { [$term isOutputSignal] ? $term : [continue] } }]
    if { [llength $outputs] != 1 || ![string match sg13g2_tie* [[$tie_inst getMaster] getName]] } {
      puts "spares: FAIL $holder is no tie cell with one output"
      lappend failures "holder $holder"
      continue
    }
    set net [odb::dbNet_create $block ${holder}_lo]
    $net setSigType SIGNAL
    [lindex $outputs 0] connect $net
    dict set hold_nets $holder $net
  }
  $iterm connect [dict get $hold_nets $holder]
}
stop_on_failures

# Fail on any spare input that no tie cell holds, any spare output with a net, and
# any hold net over the fanout limit
set floating {}
dict for {name entry} $::spare_cells {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { [$iterm isInputSignal] } {
      set held 0
      if { $net ne "NULL" } {
        foreach driver [$net getITerms] {
          if { [$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]] } {
            set held 1
          }
        }
      }
      if { !$held } {
        lappend floating $name/[[$iterm getMTerm] getName]
      }
    } elseif { $net ne "NULL" && ![dict exists $hold_nets $name] } {
      puts "spares: FAIL the output $name/[[$iterm getMTerm] getName] of a spare is on the net [$net getName]"
      lappend failures "spare output on a net"
    }
  }
}
foreach pin $floating {
  puts "spares: FAIL the spare input $pin is floating: no tie cell holds it"
}
if { [llength $floating] } {
  lappend failures "[llength $floating] floating spare inputs"
}
dict for {holder net} $hold_nets {
  set loads [expr { [llength [$net getITerms]] - 1 }]
  if { $loads > $::env(SPARE_TIE_FANOUT) } {
    puts "spares: FAIL the hold net [$net getName] has $loads loads, over the fanout limit of $::env(SPARE_TIE_FANOUT)"
    lappend failures "hold net over fanout"
  }
}
stop_on_failures

# Hold the spares dont_touch, so that no later repair takes one
dict for {name entry} $::spare_cells {
  [$block findInst $name] setDoNotTouch 1
}
puts "spares: placed [dict size $::spare_cells] cells, [dict size $hold_nets] hold nets hold\
  [llength $::spare_ties] inputs, no input floating"

# Check the reach of every unit, and fail on any cell over its region's reach
set reach [spare_reach $block $cell_units]
puts "spares: unit          cells  worst reach um  to a     over the reach"
foreach unit [lsort [dict keys $reach]] {
  lassign [dict get $reach $unit] unit_cells unit_worst unit_kind unit_over
  puts [format "spares: %-12s %6d  %8.1f        %-16s %d" $unit $unit_cells [expr { double($unit_worst) / $units }] \
    $unit_kind $unit_over]
}
foreach line [lrange $::spare_over 0 19] {
  puts "spares: FAIL out of reach: $line"
}
if { [llength $::spare_over] } {
  puts "spares: FAIL a group is out of reach of [llength [lsort -unique [lmap line $::spare_over { lindex $line 0 }]]] cells"
  lappend failures "cells out of a group's reach"
}
stop_on_failures

# Print each group's place, its cells' spread and the counts by kind
foreach group [lsort [dict keys $::spare_groups]] {
  lassign [dict get $::spare_groups $group] region gx gy
  set spread 0
  set members 0
  dict for {name entry} $::spare_cells {
    if { [lindex $entry 4] ne $group } {
      continue
    }
    incr members
    set box [[$block findInst $name] getBBox]
    set distance [expr { abs(([$box xMin] + [$box xMax]) / 2.0 / $units - $gx) + abs(([$box yMin] + [$box yMax]) / 2.0 / $units - $gy) }]
    set spread [expr { max($spread, $distance) }]
  }
  puts [format "spares: group %s in %-12s at (%8.2f, %6.2f) um, %d cells within %.1f um" $group $region $gx $gy $members $spread]
}
set spare_area 0.0
dict for {master count} $counts {
  set cell [$db findMaster $master]
  set spare_area [expr { $spare_area + $count * double([$cell getWidth]) * [$cell getHeight] / $units / $units }]
  puts [format "spares: %5d %s" $count $master]
}
puts [format "spares: %d cells, %.1f um2" [dict size $::spare_cells] $spare_area]

# Count the existing nets that cross the spares on Metal1 or Metal2, the ceiling on rerouting
if { [catch { exec python3 $::env(SPARE_ROUTES_SCRIPT) $::env(SPARE_PLACES) $::env(SC_LEF) $::env(SPARE_START_DEF) } output] } {
  puts "spares: FAIL the count of crossing nets failed: [lindex [split $output \n] 0]"
  exit 1
}
if { ![regexp {spare_routes: ceiling (\d+) nets} $output -> ceiling] } {
  puts "spares: FAIL cannot read the count of crossing nets"
  exit 1
}
puts "spares: $ceiling existing nets cross the spares on Metal1 or Metal2, the ceiling on rerouted nets"

# Route the hold nets on the flow's layers
global_route -end_incremental
set route_arguments [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $reports/6_1_spares_drc.rpt -verbose 1]
detailed_route {*}$route_arguments
set antenna_violations [check_antennas -report_file $reports/6_1_spares_antennas.log]
if { $antenna_violations != 0 } {
  puts "spares: FAIL $antenna_violations antenna violations after routing"
  lappend failures "antenna violations"
} else {
  puts "spares: no antenna violation"
}
if { ![design_is_routed -verbose] } {
  puts "spares: FAIL the design has unrouted or open nets after detailed routing"
  lappend failures "unrouted nets"
}

# Fill the rows again and join the supplies of the new cells
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Count the router's violations on the filled layout. The report lists one violation
# type line each, so a report with content but no such line cannot be read.
set drc_report $reports/6_1_spares_drc_check.rpt
drt::check_drc -output_file $drc_report
if { ![file exists $drc_report] } {
  puts "spares: FAIL the design rule check wrote no report"
  lappend failures "no design rule report"
} else {
  set report [open $drc_report]
  set text [read $report]
  close $report
  set violations [regexp -all -line {^\s*violation type:} $text]
  if { $violations == 0 && [string trim $text] ne "" } {
    puts "spares: FAIL cannot read $drc_report"
    lappend failures "unread design rule report"
  } elseif { $violations } {
    puts "spares: FAIL $violations design rule violations after routing, see $drc_report"
    lappend failures "design rule violations"
  } else {
    puts "spares: no design rule violation in $drc_report"
  }
}
stop_on_failures

# List what changed, and fail on any start cell that moved, changed size or went
set added {}
set changed {}
set final_cells [note_cells]
dict for {name entry} $final_cells {
  if { ![dict exists $start_cells $name] } {
    lappend added $name
    if { ![dict exists $::spare_cells $name] } {
      puts "spares: FAIL the stage added $name ([lindex $entry 0]), which the places do not list"
      lappend failures "cell $name added"
    }
  } elseif { [dict get $start_cells $name] ne $entry } {
    lassign [dict get $start_cells $name] master x y orient
    puts "spares: FAIL $name changed from $master at ($x, $y) $orient to [join $entry { }]"
    lappend changed $name
  }
}
dict for {name entry} $start_cells {
  if { ![dict exists $final_cells $name] } {
    puts "spares: FAIL $name ([lindex $entry 0]) was removed"
    lappend changed $name
  }
}
if { [llength $changed] } {
  lappend failures "[llength $changed] start cells changed"
}
set changed_nets 0
dict for {name pins} $start_nets {
  set net [$block findNet $name]
  if { $net eq "NULL" || [net_pins $net] ne $pins } {
    puts "spares: FAIL the pins of the start net $name changed"
    incr changed_nets
  }
}
if { $changed_nets } {
  lappend failures "$changed_nets start nets changed"
}
puts "spares: [llength $added] cells added, [llength $changed] start cells changed, $changed_nets start nets changed,\
  [dict size $fill_removed] fill cells taken out"
stop_on_failures

# Time both modes again on a fresh extraction
extract_signoff_corners spares 6_1_spares after
dict for {mode sdc} $modes {
  define_scenes $mode after
}
report_scenes after
stop_on_failures
report_checks -path_delay max -scenes func_slow -group_path_count 3 -format end
report_checks -path_delay min -scenes {func_fast shift_fast} -group_path_count 3 -format end

# Fail on any pin over a limit that the start database met
count_electrical after
foreach kind {slew capacitance fanout} before $electrical(before) after $electrical(after) {
  if { $after > $before } {
    puts "spares: FAIL $after pins over their $kind limit, against $before before"
    lappend failures "$kind limit"
  }
}

# Compare the slacks, and fail on any under its margin. The stage cannot repair, so a slack
# that the start database already reads under its margin fails only where the spares take
# a picosecond or more of it.
puts "spares: mode  corner check   before    after  margin"
foreach mode {func shift} {
  foreach corner {slow fast} {
    foreach check {setup hold} {
      set before $worst(before,$mode,$corner,$check)
      set after $worst(after,$mode,$corner,$check)
      set margin [dict get $margins $check]
      if { $after >= $margin } {
        set state met
      } elseif { [format %.3f $after] >= [format %.3f $before] } {
        set state "under the margin, as the start"
      } else {
        set state FAIL
        lappend failures "$mode $corner $check slack $after under $margin"
      }
      puts [format "spares: %-5s %-6s %-5s %+7.3f  %+7.3f  %+.3f %s" $mode $corner $check $before $after $margin $state]
    }
  }
}

# Count the rerouted nets against the ceiling
if { [catch { exec python3 $::env(SPARE_ROUTES_SCRIPT) $::env(SPARE_PLACES) $::env(SC_LEF) $::env(SPARE_START_DEF) \
       $results/6_1_spares_after.def } output] } {
  puts "spares: FAIL the count of rerouted nets failed: [lindex [split $output \n] 0]"
  exit 1
}
if { ![regexp {spare_routes: rerouted (\d+) nets of \d+; (\d+) new nets} $output -> rerouted new_nets] } {
  puts "spares: FAIL cannot read the count of rerouted nets"
  exit 1
}
foreach line [lrange [split $output \n] 1 end] {
  puts "spares: [string range $line 14 end]"
}
# Sign-off counts the new nets among the rerouted ones, so both count against the ceiling
puts "spares: $rerouted existing nets rerouted and $new_nets new nets, [expr { $rerouted + $new_nets }] against the\
  ceiling of $ceiling"
if { $rerouted + $new_nets > $ceiling } {
  puts "spares: FAIL [expr { $rerouted + $new_nets }] nets rerouted or new, over the ceiling of $ceiling"
  lappend failures "rerouted nets over the ceiling"
}
stop_on_failures

# Write the database for the final stages
write_db $results/6_1_fill.odb
puts [format "spares: PASS, wrote %s/6_1_fill.odb in %.0f s" $results [expr { ([clock milliseconds] - $stage_start) / 1000.0 }]]
