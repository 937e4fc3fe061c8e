# Metal-only fix on a grade's release 1.5 database

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] signoff_parasitics.tcl]
source [file join [file dirname [info script]] spare_reach.tcl]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set failures {}
set stage_start [clock milliseconds]

# Check the settings
foreach variable {FIX_START FIX_START_DEF FIX_START_SHA256 FIX_START_CHECKSUM FIX_FILE FIX_PLACES
                  FIX_SETUP_MARGIN FIX_HOLD_MARGIN FIX_LEAF_SINKS FIX_CEILING FIX_ROUTES_SCRIPT SC_LEF} {
  if { ![info exists ::env($variable)] || $::env($variable) eq "" } {
    puts "fix: FAIL $variable is not set"
    exit 1
  }
}
check_signoff_settings fix
set margins [dict create setup $::env(FIX_SETUP_MARGIN) hold $::env(FIX_HOLD_MARGIN)]
dict for {kind margin} $margins {
  if { ![string is double -strict $margin] || $margin < 0 } {
    puts "fix: FAIL the $kind margin must be a time of at least 0 ns, not '$margin'"
    exit 1
  }
}
foreach variable {FIX_LEAF_SINKS FIX_CEILING} {
  if { ![string is integer -strict $::env($variable)] || $::env($variable) < 1 } {
    puts "fix: FAIL $variable must be a whole number of at least 1, not '$::env($variable)'"
    exit 1
  }
}
foreach file [list $::env(FIX_START) $::env(FIX_START_DEF) $::env(FIX_FILE) $::env(FIX_PLACES)] {
  if { ![file readable $file] } {
    puts "fix: FAIL cannot read $file"
    exit 1
  }
}

# Check that the start is the grade's release 1.5 final database
if { $::env(FIX_START_SHA256) ne $::env(FIX_START_CHECKSUM) } {
  puts "fix: FAIL the start DEF hashes to $::env(FIX_START_SHA256), not to release 1.5's final\
    $::env(FIX_START_CHECKSUM)"
  exit 1
}

# Read the fix: the spares that it takes, each with its group, and the pins that it puts on nets
set fix_spares [dict create]
set fix_pins {}
set channel [open $::env(FIX_FILE)]
set number 0
while { [gets $channel line] >= 0 } {
  incr number
  if { [string match "#*" $line] || [string trim $line] eq "" } {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    spare {
      if { [llength $words] != 3 || [dict exists $fix_spares [lindex $words 1]] } {
        puts "fix: FAIL $::env(FIX_FILE):$number: a spare line names a cell once, with its group"
        exit 1
      }
      dict set fix_spares [lindex $words 1] [lindex $words 2]
    }
    pin {
      if { [llength $words] != 4 } {
        puts "fix: FAIL $::env(FIX_FILE):$number: a pin line has a cell, a pin and a net"
        exit 1
      }
      lappend fix_pins [lrange $words 1 end]
    }
    default {
      puts "fix: FAIL $::env(FIX_FILE):$number: cannot read '$line'"
      exit 1
    }
  }
}
close $channel
if { [dict size $fix_spares] == 0 || [llength $fix_pins] == 0 } {
  puts "fix: FAIL $::env(FIX_FILE) lists no spare or no pin"
  exit 1
}
if { [catch { read_spare_places $::env(FIX_PLACES) } message] } {
  puts "fix: FAIL $message"
  exit 1
}
puts "fix: read $::env(FIX_FILE): [dict size $fix_spares] spares, [llength $fix_pins] pins"

# Check each spare against the places: a listed spare, in the group that the fix states
dict for {name group} $fix_spares {
  if { ![dict exists $::spare_cells $name] } {
    puts "fix: FAIL $name is no spare of $::env(FIX_PLACES)"
    lappend failures "$name not a spare"
  } elseif { [lindex [dict get $::spare_cells $name] 4] ne $group } {
    puts "fix: FAIL $name is a spare of group [lindex [dict get $::spare_cells $name] 4], not of $group"
    lappend failures "$name not in $group"
  }
}
if { [llength $failures] } {
  puts "fix: FAIL [join $failures {, }]"
  exit 1
}

# Read both corners' libraries and the start database
foreach liberty [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
  read_liberty $liberty
}
read_db $::env(FIX_START)
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
puts "fix: read $::env(FIX_START), DEF $::env(FIX_START_SHA256)"

# Keep a failed database apart, and stop
proc stop_on_failures {} {
  if { [llength $::failures] } {
    write_db $::env(RESULTS_DIR)/6_1_fix_failed.odb
    puts "fix: FAIL [join $::failures {, }]; wrote $::env(RESULTS_DIR)/6_1_fix_failed.odb"
    exit 1
  }
}

# Check the start routing
if { ![design_is_routed -verbose] } {
  puts "fix: FAIL the start database has unrouted or open nets"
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
          puts "fix: FAIL $stage, $mode $corner: no $check path is timed"
          lappend ::failures "$stage $mode $corner $check untimed"
          continue
        }
        set ::worst($stage,$mode,$corner,$check) $worst
        puts [format "fix: %s, %s %s: worst %s slack %+.3f ns at %s" $stage $mode $corner $check $worst $end]
      }
    }
  }
}

# Count pins over their limits
proc count_electrical { stage } {
  set ::electrical($stage) [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
  puts "fix: $stage, [join $::electrical($stage) {, }] pins over their slew, capacitance and fanout limits"
}

# Time both modes on the start database, with sign-off's extraction
extract_signoff_corners fix 6_1_fix before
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

# Give the setup and hold slack of the pins that the fix puts on new nets, before
proc report_pins { stage } {
  foreach entry $::fix_pins {
    lassign $entry cell pin net
    if { [dict exists $::fix_spares $cell] } {
      continue
    }
    set sta_pin [get_pins -quiet "$cell/$pin"]
    if { $sta_pin eq "" } {
      puts "fix: FAIL $stage, STA finds no pin $cell/$pin"
      lappend ::failures "no pin $cell/$pin in STA"
      continue
    }
    puts [format "fix: %s, pin %s/%s: setup slack %+.3f ns, hold slack %+.3f ns, worst of the scenes" $stage $cell $pin \
      [get_property $sta_pin slack_max] [get_property $sta_pin slack_min]]
  }
}
report_pins before
stop_on_failures

# Note every cell's master and place, fill too, and every net's pins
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
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $cells
}
set start_cells [note_cells]

# Fail on any cell, fill too, that was added, removed, moved or changed its master
proc check_cells { when } {
  set changed 0
  set final_cells [note_cells]
  dict for {name entry} $final_cells {
    if { ![dict exists $::start_cells $name] } {
      puts "fix: FAIL $when, the stage added $name ([lindex $entry 0])"
      incr changed
    } elseif { [dict get $::start_cells $name] ne $entry } {
      puts "fix: FAIL $when, $name changed from [join [dict get $::start_cells $name] { }] to [join $entry { }]"
      incr changed
    }
  }
  dict for {name entry} $::start_cells {
    if { ![dict exists $final_cells $name] } {
      puts "fix: FAIL $when, $name ([lindex $entry 0]) was removed"
      incr changed
    }
  }
  puts "fix: $when, [dict size $final_cells] cells, fill included, against [dict size $::start_cells] at the start;\
    $changed added, removed, moved or changed"
  if { $changed } {
    lappend ::failures "$changed cells added, removed, moved or changed $when"
  }
}

# Check each pin: an input or output of a spare that the fix takes, or an input of a cell
# that is no spare, and never a supply or a clock tree's cell
set touched_nets [dict create]
foreach entry $fix_pins {
  lassign $entry cell pin net_name
  set inst [$block findInst $cell]
  if { $inst eq "NULL" } {
    puts "fix: FAIL the database has no cell $cell"
    lappend failures "no cell $cell"
    continue
  }
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" || [$iterm getSigType] in {POWER GROUND} } {
    puts "fix: FAIL $cell has no signal pin $pin"
    lappend failures "no pin $cell/$pin"
    continue
  }
  if { [dict exists $::spare_cells $cell] && ![dict exists $fix_spares $cell] } {
    puts "fix: FAIL $cell/$pin is on a spare that the fix does not list"
    lappend failures "unlisted spare $cell"
  } elseif { ![dict exists $::spare_cells $cell] && ![$iterm isInputSignal] } {
    puts "fix: FAIL $cell/$pin is the output of a cell that is no spare"
    lappend failures "output $cell/$pin"
  }
  if { [string match clkbuf* [[$inst getMaster] getName]] || [string match clkload* $cell] } {
    puts "fix: FAIL $cell is a cell of a clock tree"
    lappend failures "clock cell $cell"
  }
}
stop_on_failures

# Free the taken spares, which release 1.5 holds dont_touch so that no repair takes them
dict for {name group} $fix_spares {
  [$block findInst $name] setDoNotTouch 0
}

# Rewire: take each pin off its net and put it on the fix's net. A net that the database
# lacks is made, and its name must start with fix_.
global_route -start_incremental
set cut {}
set made {}
foreach entry $fix_pins {
  lassign $entry cell pin net_name
  set iterm [[$block findInst $cell] findITerm $pin]
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    if { [$old getName] eq $net_name } {
      puts "fix: FAIL $cell/$pin is already on $net_name"
      lappend failures "$cell/$pin unchanged"
      continue
    }
    lappend cut "$cell/$pin [$old getName]"
    dict set touched_nets [$old getName] 1
    $iterm disconnect
  }
  set net [$block findNet $net_name]
  if { $net eq "NULL" } {
    if { ![string match fix_* $net_name] } {
      puts "fix: FAIL the database has no net $net_name, and a new net's name starts with fix_"
      lappend failures "no net $net_name"
      continue
    }
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
    lappend made $net_name
  }
  $iterm connect $net
  dict set touched_nets $net_name 1
}
stop_on_failures
puts "fix: [llength $cut] pins cut from their nets, [llength $made] new nets"
foreach line $cut {
  puts "fix: cut $line"
}

# Source a fault's script, for the stage's own failure runs only
if { [info exists ::env(FIX_FAULT_SCRIPT)] && $::env(FIX_FAULT_SCRIPT) ne "" } {
  puts "fix: sourcing the fault script $::env(FIX_FAULT_SCRIPT)"
  source $::env(FIX_FAULT_SCRIPT)
}

# Check that the rewiring left every cell as it was
check_cells "after rewiring"
stop_on_failures

# Fail on any input of a taken spare that nothing drives, on any taken spare whose output
# no pin reads, and on any new net without exactly one driver and a load
foreach name [dict keys $fix_spares] {
  set inst [$block findInst $name]
  set read 0
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { [$iterm isInputSignal] } {
      set driven 0
      if { $net ne "NULL" } {
        foreach other [$net getITerms] {
          if { [$other isOutputSignal] } {
            set driven 1
          }
        }
        if { [llength [$net getBTerms]] } {
          set driven 1
        }
      }
      if { !$driven } {
        puts "fix: FAIL the input $name/[[$iterm getMTerm] getName] of a taken spare is floating"
        lappend failures "floating input $name/[[$iterm getMTerm] getName]"
      }
    } elseif { $net ne "NULL" && [llength [$net getITerms]] > 1 } {
      set read 1
    }
  }
  if { !$read } {
    puts "fix: FAIL the output of the taken spare $name reaches no pin"
    lappend failures "unread spare $name"
  }
}
foreach net_name $made {
  set net [$block findNet $net_name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { incr drivers } else { incr loads }
  }
  if { $drivers != 1 || $loads == 0 } {
    puts "fix: FAIL the new net $net_name has $drivers drivers and $loads loads"
    lappend failures "new net $net_name"
  }
}

# Fail on any taken flop whose clock is no leaf of a tree or whose leaf is over its sinks
dict for {name group} $fix_spares {
  set inst [$block findInst $name]
  set clock [$inst findITerm CLK]
  if { $clock eq "NULL" } {
    continue
  }
  set net [$clock getNet]
  set net_name [expr { $net eq "NULL" ? "none" : [$net getName] }]
  if { ![string match clknet_leaf_* $net_name] } {
    puts "fix: FAIL the clock of the taken flop $name is on $net_name, not on a leaf of a clock tree"
    lappend failures "flop $name off a leaf"
    continue
  }
  set sinks [expr { [llength [$net getITerms]] - 1 }]
  puts "fix: the taken flop $name is clocked by $net_name, $sinks sinks"
  if { $sinks > $::env(FIX_LEAF_SINKS) } {
    puts "fix: FAIL the leaf $net_name has $sinks sinks, over $::env(FIX_LEAF_SINKS)"
    lappend failures "leaf $net_name over its sinks"
  }
}
stop_on_failures

# Give the taken spares, and each new net's pins and span
puts "fix: spare                      group   master            place um"
dict for {name group} $fix_spares {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts [format "fix: %-26s %-7s %-17s (%.2f, %.2f)" $name $group [[$inst getMaster] getName] \
    [expr { double($x) / $units }] [expr { double($y) / $units }]]
}
foreach net_name [lsort [dict keys $touched_nets]] {
  set net [$block findNet $net_name]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set span 0.0
  if { [llength $xs] } {
    set span [expr { double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $units }]
  }
  set kind [expr { $net_name in $made ? "new" : "changed" }]
  puts [format "fix: %-7s net %-40s %2d pins, half perimeter %.1f um: %s" $kind $net_name \
    [llength [$net getITerms]] $span [join [net_pins $net] { }]]
}

# Write the rewired database, which the placed equivalence can read before routing
write_db $results/6_1_fix_wired.odb

# Take the wires off every touched net and route them again
foreach net_name [dict keys $touched_nets] {
  set net [$block findNet $net_name]
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set route_arguments [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $reports/6_1_fix_drc.rpt -verbose 1]
detailed_route {*}$route_arguments
set antenna_violations [check_antennas -report_file $reports/6_1_fix_antennas.log]
if { $antenna_violations != 0 } {
  puts "fix: FAIL $antenna_violations antenna violations after routing"
  lappend failures "antenna violations"
} else {
  puts "fix: no antenna violation"
}
if { ![design_is_routed -verbose] } {
  puts "fix: FAIL the design has unrouted or open nets after detailed routing"
  lappend failures "unrouted nets"
}

# Count the router's violations. The report lists one violation type line each, so a report
# with content but no such line cannot be read.
set drc_report $reports/6_1_fix_drc_check.rpt
drt::check_drc -output_file $drc_report
if { ![file exists $drc_report] } {
  puts "fix: FAIL the design rule check wrote no report"
  lappend failures "no design rule report"
} else {
  set report [open $drc_report]
  set text [read $report]
  close $report
  set violations [regexp -all -line {^\s*violation type:} $text]
  if { $violations == 0 && [string trim $text] ne "" } {
    puts "fix: FAIL cannot read $drc_report"
    lappend failures "unread design rule report"
  } elseif { $violations } {
    puts "fix: FAIL $violations design rule violations after routing, see $drc_report"
    lappend failures "design rule violations"
  } else {
    puts "fix: no design rule violation in $drc_report"
  }
}
stop_on_failures

# Check the cells again after routing
check_cells "after routing"
stop_on_failures

# Time both modes again on a fresh extraction
extract_signoff_corners fix 6_1_fix after
dict for {mode sdc} $modes {
  define_scenes $mode after
}
report_scenes after
stop_on_failures

# List the nets that the extraction leaves without parasitics, and fail where one is touched
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
foreach line [split $annotation \n] {
  if { [string match "Found *" [string trim $line]] } {
    puts "fix: after, [string trim $line]"
  }
  foreach net_name [dict keys $touched_nets] {
    if { [lsearch -exact [regexp -all -inline {\S+} $line] [string map {\\ {}} $net_name]] >= 0 } {
      puts "fix: FAIL the touched net $net_name has no parasitics"
      lappend failures "touched net $net_name without parasitics"
    }
  }
}
stop_on_failures
report_checks -path_delay max -scenes func_slow -group_path_count 3 -format end
report_checks -path_delay min -scenes {func_fast shift_fast} -group_path_count 3 -format end

# Give the slack of the paths through each new net, in every scene
puts "fix: new net                          scene        setup ns   hold ns"
foreach net_name $made {
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    set slacks {}
    foreach kind {max min} {
      set paths [find_timing_paths -path_delay $kind -scenes $scene -through [get_nets $net_name] -group_path_count 1]
      if { [llength $paths] == 0 } {
        lappend slacks "none"
      } else {
        lappend slacks [format %+.3f [get_property [lindex $paths 0] slack]]
      }
    }
    puts [format "fix: %-34s %-12s %8s  %8s" $net_name $scene {*}$slacks]
    if { $scene eq "func_slow" && [lindex $slacks 0] eq "none" } {
      puts "fix: FAIL no setup path is timed through the new net $net_name"
      lappend failures "untimed net $net_name"
    }
  }
}
report_pins after
report_checks -path_delay max -scenes func_slow -through [get_nets $made] -format full_clock_expanded \
  -fields {capacitance slew fanout} -digits 3
stop_on_failures

# Fail on any pin over a limit that the start database met
count_electrical after
foreach kind {slew capacitance fanout} before $electrical(before) after $electrical(after) {
  if { $after > $before } {
    puts "fix: FAIL $after pins over their $kind limit, against $before before"
    lappend failures "$kind limit"
  }
}

# Compare the slacks, and fail on any under its margin. The stage cannot repair, so a slack
# that the start database already reads under its margin fails only where the fix takes
# a picosecond or more of it.
puts "fix: mode  corner check   before    after  margin"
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
      puts [format "fix: %-5s %-6s %-5s %+7.3f  %+7.3f  %+.3f %s" $mode $corner $check $before $after $margin $state]
    }
  }
}

# Count the rerouted and new nets against the plan's ceiling, as sign-off counts them
if { [catch { exec python3 $::env(FIX_ROUTES_SCRIPT) $::env(FIX_START_DEF) $results/6_1_fix_after.def } output] } {
  puts "fix: FAIL the count of rerouted nets failed: [lindex [split $output \n] 0]"
  exit 1
}
if { ![regexp {fix_routes: rerouted (\d+) nets of \d+; (\d+) new nets} $output -> rerouted new_nets] } {
  puts "fix: FAIL cannot read the count of rerouted nets"
  exit 1
}
foreach line [lrange [split $output \n] 1 end] {
  puts "fix: [string range $line 12 end]"
}
puts "fix: $rerouted existing nets rerouted and $new_nets new nets, [expr { $rerouted + $new_nets }] against the\
  ceiling of $::env(FIX_CEILING)"
if { $rerouted + $new_nets > $::env(FIX_CEILING) } {
  puts "fix: FAIL [expr { $rerouted + $new_nets }] nets rerouted or new, over the ceiling of $::env(FIX_CEILING)"
  lappend failures "rerouted nets over the ceiling"
}
stop_on_failures

# Write the database for the final stages
write_db $results/6_1_fill.odb
puts [format "fix: PASS, wrote %s/6_1_fill.odb in %.0f s" $results [expr { ([clock milliseconds] - $stage_start) / 1000.0 }]]
