# Setup repair of the functional ECO

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] spef_scale.tcl]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set failures {}
set stage_start [clock milliseconds]

# Check the settings
foreach variable {RELEASE_1_3_START RELEASE_1_3_START_SHA256 RELEASE_1_3_START_CHECKSUM RELEASE_1_3_FROZEN
                  RELEASE_1_3_SETUP_MARGIN RELEASE_1_3_HOLD_MARGIN
                  RELEASE_1_3_REPAIR_SETUP_MARGIN RELEASE_1_3_REPAIR_ROUNDS RELEASE_1_3_ANTENNA_ROUNDS
                  RELEASE_1_3_DIODE_CELL ECO_SETUP_ARGS ECO_HOLD_ARGS} {
  if { ![info exists ::env($variable)] || $::env($variable) eq "" } {
    puts "release_1_3: FAIL $variable is not set"
    exit 1
  }
}
set margins [dict create setup $::env(RELEASE_1_3_SETUP_MARGIN) hold $::env(RELEASE_1_3_HOLD_MARGIN)]
foreach variable {RELEASE_1_3_SETUP_MARGIN RELEASE_1_3_HOLD_MARGIN RELEASE_1_3_REPAIR_SETUP_MARGIN} {
  if { ![string is double -strict $::env($variable)] || $::env($variable) < 0 } {
    puts "release_1_3: FAIL $variable must be a time of at least 0 ns, not '$::env($variable)'"
    exit 1
  }
}
foreach variable {RELEASE_1_3_REPAIR_ROUNDS RELEASE_1_3_ANTENNA_ROUNDS} {
  if { ![string is integer -strict $::env($variable)] || $::env($variable) < 1 } {
    puts "release_1_3: FAIL $variable must be a whole number of at least 1, not '$::env($variable)'"
    exit 1
  }
}
foreach file [list $::env(RELEASE_1_3_START) $::env(RELEASE_1_3_FROZEN)] {
  if { ![file readable $file] } {
    puts "release_1_3: FAIL cannot read $file"
    exit 1
  }
}

# Check that the start is release 1.2's final database
if { $::env(RELEASE_1_3_START_SHA256) ne $::env(RELEASE_1_3_START_CHECKSUM) } {
  puts "release_1_3: FAIL the start DEF hashes to $::env(RELEASE_1_3_START_SHA256), not to release 1.2's\
    $::env(RELEASE_1_3_START_CHECKSUM)"
  exit 1
}

# Read both corners' libraries and the start database
foreach liberty [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
  read_liberty $liberty
}
read_db $::env(RELEASE_1_3_START)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
puts "release_1_3: read $::env(RELEASE_1_3_START), DEF $::env(RELEASE_1_3_START_SHA256)"

# Keep a failed database apart, and stop
proc stop_on_failures {} {
  if { [llength $::failures] } {
    write_db $::env(RESULTS_DIR)/6_1_release_1_3_failed.odb
    puts "release_1_3: FAIL [join $::failures {, }]; wrote $::env(RESULTS_DIR)/6_1_release_1_3_failed.odb"
    exit 1
  }
}

# Read the cells of release 1.1's final database, which the stage leaves as they are
set file [open $::env(RELEASE_1_3_FROZEN)]
set frozen [dict create]
while { [gets $file name] >= 0 } {
  if { [$block findInst $name] eq "NULL" } {
    puts "release_1_3: FAIL the frozen cell $name is not in the start database"
    lappend failures "no cell $name"
  }
  dict set frozen $name 1
}
close $file
if { [dict size $frozen] == 0 } {
  puts "release_1_3: FAIL $::env(RELEASE_1_3_FROZEN) names no cell"
  lappend failures "no frozen cells"
}
stop_on_failures
puts "release_1_3: [dict size $frozen] cells of release 1.1 are frozen"

# Check the start routing
if { ![design_is_routed -verbose] } {
  puts "release_1_3: FAIL the start database has unrouted or open nets"
  lappend failures "start unrouted"
}
stop_on_failures

# Extract the routed wires and scale them to each corner, as the functional ECO does
proc extract_corners { stage } {
  if { [catch { extract_parasitics -ext_model_file $::env(RCX_RULES) } message] } {
    puts "release_1_3: FAIL $stage, the extraction refused the layout: $message"
    lappend ::failures "extraction refused"
    stop_on_failures
  }
  set typical $::env(RESULTS_DIR)/6_1_release_1_3_$stage.spef
  write_spef $typical
  foreach {corner factor} {slow 1.12 fast 0.88} {
    set spef $::env(RESULTS_DIR)/6_1_release_1_3_${stage}_$corner.spef
    set scaled [scale_capacitance $typical $spef $factor]
    read_spef -name ${stage}_$corner $spef
    puts "release_1_3: $stage, $corner corner: [file tail $spef], $scaled capacitances times $factor"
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
            set end [get_full_name [get_property $path endpoint]]
          }
        }
        set check [expr { $kind eq "max" ? "setup" : "hold" }]
        if { $worst eq "" } {
          puts "release_1_3: FAIL $stage, $mode $corner: no $check path is timed"
          lappend ::failures "$stage $mode $corner $check untimed"
          continue
        }
        set ::worst($stage,$mode,$corner,$check) $worst
        puts [format "release_1_3: %s, %s %s: worst %s slack %+.3f ns at %s" $stage $mode $corner $check $worst $end]
      }
    }
  }
}

# List the checks under their margins
proc short_of_margins { stage } {
  set short {}
  foreach mode {func shift} {
    foreach corner {slow fast} {
      foreach check {setup hold} {
        if { $::worst($stage,$mode,$corner,$check) < [dict get $::margins $check] } {
          lappend short "$mode $corner $check"
        }
      }
    }
  }
  return $short
}

# Time both modes on the start database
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
stop_on_failures
report_checks -path_delay max -scenes func_slow -group_path_count 5 -format end

# Count pins over their limits
proc count_electrical { stage } {
  set ::electrical($stage) [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
  puts "release_1_3: $stage, [join $::electrical($stage) {, }] pins over their slew, capacitance and fanout limits"
}
count_electrical before

# Note every cell's master and place and every net's pins. The fill is left out of the
# cells, since it goes out and comes back.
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
    if { [[$inst getMaster] getName] ni $::env(FILL_CELLS) } {
      dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $cells
}
proc note_nets {} {
  set nets [dict create]
  foreach net [$::block getNets] {
    if { ![$net isSpecial] } {
      dict set nets [$net getName] [net_pins $net]
    }
  }
  return $nets
}
set start_cells [note_cells]
remove_fillers
set start_nets [note_nets]

# Lock the placed cells that a step must not move
proc lock_cells { names } {
  set held {}
  foreach inst [$::block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $names [$inst getName]] } {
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

# Repair setup, then hold. The frozen cells are marked dont_touch, so that the repairs
# size and buffer only the cells that the functional ECO added, and every cell is locked
# while the placer legalizes, but for the new and resized ones.
proc repair {} {
  set kept {}
  foreach inst [$::block getInsts] {
    if { [dict exists $::frozen [$inst getName]] && ![$inst isDoNotTouch] } {
      $inst setDoNotTouch 1
      lappend kept $inst
    }
  }
  set before [note_cells]
  repair_timing -setup -setup_margin $::env(RELEASE_1_3_REPAIR_SETUP_MARGIN) -skip_last_gasp {*}$::env(ECO_SETUP_ARGS) \
    -verbose
  repair_timing -hold -hold_margin [dict get $::margins hold] {*}$::env(ECO_HOLD_ARGS) -verbose
  foreach inst $kept {
    $inst setDoNotTouch 0
  }
  set unchanged [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] } {
      dict set unchanged $name 1
    }
  }
  set held [lock_cells $unchanged]
  detailed_placement
  release_cells $held
  check_placement -verbose
}

# Route again the nets that changed since the notes
set route_arguments [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $reports/6_1_release_1_3_drc.rpt -verbose 1]
set rerouted {}
proc route_changes { stage nets cells } {
  set touched [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if { [dict exists $cells $name] && [dict get $cells $name] eq [list [[$inst getMaster] getName] \
         {*}[$inst getLocation] [$inst getOrient]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] } {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
  set names {}
  foreach net [$::block getNets] {
    set name [$net getName]
    if { [$net isSpecial] } {
      continue
    }
    if { [dict exists $touched $name] || ![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net] } {
      lappend names $name
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts "release_1_3: $stage, [llength $names] nets to route again"
  foreach name $names {
    puts "release_1_3: $stage, route again $name"
  }
  lappend ::rerouted {*}$names
  global_route -end_incremental
  detailed_route {*}$::route_arguments

  # Repair antennas with every unchanged cell locked
  set antenna_violations [check_antennas -report_file $::env(REPORTS_DIR)/6_1_release_1_3_antennas.log]
  set round 0
  while { $antenna_violations != 0 && $round < $::env(RELEASE_1_3_ANTENNA_ROUNDS) } {
    incr round
    puts "release_1_3: $stage, antenna repair, round $round, on $antenna_violations nets"
    set held [lock_cells $cells]
    repair_antennas $::env(RELEASE_1_3_DIODE_CELL)
    release_cells $held
    detailed_route {*}$::route_arguments
    set antenna_violations [check_antennas -report_file $::env(REPORTS_DIR)/6_1_release_1_3_antennas.log]
  }
  if { $antenna_violations != 0 } {
    puts "release_1_3: FAIL $stage, $antenna_violations antenna violations after $round rounds of repair"
    lappend ::failures "antenna violations"
  }
  if { [detailed_route_num_drvs] != 0 } {
    puts "release_1_3: FAIL $stage, the router left [detailed_route_num_drvs] design rule violations"
    lappend ::failures "design rule violations"
  }
  if { ![design_is_routed -verbose] } {
    puts "release_1_3: FAIL $stage, the design has unrouted or open nets after detailed routing"
    lappend ::failures "unrouted nets"
  }
}

# Repair, route and time on a fresh extraction, while a check is under its margin
set stage before
set round 0
while { [llength [set short [short_of_margins $stage]]] && $round < $::env(RELEASE_1_3_REPAIR_ROUNDS) } {
  incr round
  puts "release_1_3: $stage, under the margins: [join $short {, }]; repair round $round"
  set nets [note_nets]
  set cells [note_cells]
  global_route -start_incremental
  repair
  route_changes "round $round" $nets $cells
  stop_on_failures
  set stage round$round
  extract_corners $stage
  dict for {mode sdc} $modes {
    define_scenes $mode $stage
  }
  report_scenes $stage
  stop_on_failures
}
set final_stage $stage
report_checks -path_delay max -scenes func_slow -group_path_count 5 -format end
report_checks -path_delay min -scenes {func_fast shift_fast} -group_path_count 5 -format end

# List what changed, and fail on any frozen cell that did
set final_cells [note_cells]
set added {}
set resized {}
set moved {}
dict for {name entry} $final_cells {
  if { ![dict exists $start_cells $name] } {
    lappend added $name
    puts "release_1_3: added $name ([lindex $entry 0])"
    continue
  }
  lassign [dict get $start_cells $name] master x y orient
  if { $master ne [lindex $entry 0] } {
    lappend resized $name
    puts "release_1_3: resized $name from $master to [lindex $entry 0]"
  }
  if { [list $x $y $orient] ne [lrange $entry 1 3] } {
    lappend moved $name
    puts "release_1_3: moved $name from ([expr { double($x) / $units }], [expr { double($y) / $units }]) um"
  }
}
set removed [lmap name [dict keys $start_cells] { expr { [dict exists $final_cells $name] ? [continue] : $name } }]
foreach name $removed {
  puts "release_1_3: removed $name ([lindex [dict get $start_cells $name] 0])"
}
foreach name [concat $resized $moved $removed] {
  if { [dict exists $frozen $name] } {
    puts "release_1_3: FAIL $name is a cell of release 1.1, which the stage must leave as it is"
    lappend failures "frozen cell $name changed"
  }
}
set rerouted [lsort -unique $rerouted]
puts "release_1_3: [llength $added] cells added, [llength $resized] resized, [llength $moved] moved,\
  [llength $removed] removed; [llength $rerouted] nets routed again"

# Fill the rows again and join the supplies of the new cells
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Count the router's violations on the filled layout. The report lists one violation
# type line each, so a report with content but no such line cannot be read.
set drc_report $reports/6_1_release_1_3_drc_check.rpt
drt::check_drc -output_file $drc_report
if { ![file exists $drc_report] } {
  puts "release_1_3: FAIL the design rule check wrote no report"
  lappend failures "no design rule report"
} else {
  set report [open $drc_report]
  set text [read $report]
  close $report
  set violations [regexp -all -line {^\s*violation type:} $text]
  if { $violations == 0 && [string trim $text] ne "" } {
    puts "release_1_3: FAIL cannot read $drc_report"
    lappend failures "unread design rule report"
  } elseif { $violations } {
    puts "release_1_3: FAIL $violations design rule violations after routing, see $drc_report"
    lappend failures "design rule violations"
  } else {
    puts "release_1_3: no design rule violation in $drc_report"
  }
}

# Fail on any pin over a limit that the start database met
count_electrical $final_stage
foreach kind {slew capacitance fanout} before $electrical(before) after $electrical($final_stage) {
  if { $after > $before } {
    puts "release_1_3: FAIL $after pins over their $kind limit, against $before before"
    lappend failures "$kind limit"
  }
}

# Compare the slacks, and fail on any left under its margin
puts "release_1_3: mode  corner check   before    after  margin"
foreach mode {func shift} {
  foreach corner {slow fast} {
    foreach check {setup hold} {
      set before $worst(before,$mode,$corner,$check)
      set after $worst($final_stage,$mode,$corner,$check)
      set margin [dict get $margins $check]
      puts [format "release_1_3: %-5s %-6s %-5s %+7.3f  %+7.3f  %+.3f %s" $mode $corner $check $before $after $margin \
        [expr { $after < $margin ? "FAIL" : "met" }]]
      if { $after < $margin } {
        lappend failures "$mode $corner $check slack $after under $margin"
      }
    }
  }
}
stop_on_failures

# Write the database for the final stages
write_db $results/6_1_fill.odb
puts [format "release_1_3: PASS, wrote %s/6_1_fill.odb in %.0f s" $results \
  [expr { ([clock milliseconds] - $stage_start) / 1000.0 }]]
