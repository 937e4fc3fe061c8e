# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] spef_scale.tcl]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set failures {}

# Check the settings
foreach variable {ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_SETUP_ARGS ECO_HOLD_ARGS} {
  if { ![info exists ::env($variable)] } {
    puts "eco: FAIL $variable is not set"
    exit 1
  }
}

# Refuse a margin under zero, since the repair would then leave misses standing
set margins [dict create setup $::env(ECO_SETUP_MARGIN) hold $::env(ECO_HOLD_MARGIN)]
dict for {kind margin} $margins {
  if { ![string is double -strict $margin] || $margin < 0 } {
    puts "eco: FAIL the $kind margin must be a time of at least 0 ns, not '$margin'"
    exit 1
  }
}

# Read both corners' libraries and the routed database
foreach liberty [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
  read_liberty $liberty
}
read_db $results/5_3_fillcell.odb
set block [ord::get_db_block]
puts "eco: read $results/5_3_fillcell.odb"

# Write the start of the ECO, which its own sign-off configuration compares with
write_def $results/5_3_fillcell.def
puts "eco: wrote $results/5_3_fillcell.def"

# Extract the routed wires and scale them to each corner, as the views do
proc extract_corners { stage } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set typical $::env(RESULTS_DIR)/5_4_eco_$stage.spef
  write_spef $typical
  foreach {corner factor} {slow 1.12 fast 0.88} {
    set spef $::env(RESULTS_DIR)/5_4_eco_${stage}_$corner.spef
    set scaled [scale_capacitance $typical $spef $factor]
    read_spef -name ${stage}_$corner $spef
    puts "eco: $stage, $corner corner: [file tail $spef], $scaled capacitances times $factor"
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
    puts "eco: parasitics from the layout tool's extraction"
  }
  signoff {
    source [file join [file dirname [info script]] signoff_parasitics.tcl]
    check_signoff_settings eco
    proc extract_corners { stage } {
      extract_signoff_corners eco 5_4_eco $stage
    }
    puts "eco: parasitics from sign-off's extraction, $::env(ECO_EXTRACTOR) on the DEF with $::env(ECO_EXTRACTION_RULES)"
  }
  default {
    puts "eco: FAIL ECO_EXTRACTION must be layout or signoff, not '$extraction'"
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
          puts "eco: FAIL $stage, $mode $corner: no $check path is timed"
          lappend ::failures "$stage $mode $corner $check untimed"
          continue
        }
        set ::worst($stage,$mode,$corner,$check) $worst
        puts [format "eco: %s, %s %s: worst %s slack %+.3f ns" $stage $mode $corner $check $worst]
      }
    }
  }
}

# Keep a failed database apart from the final stages, and stop
proc stop_on_failures {} {
  if { [llength $::failures] } {
    write_db $::env(RESULTS_DIR)/5_4_eco_failed.odb
    puts "eco: FAIL [join $::failures {, }]; wrote $::env(RESULTS_DIR)/5_4_eco_failed.odb"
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
report_checks -path_delay min -scenes {func_fast shift_fast} -format end -group_path_count 5

# Take the fill out, so that new cells find room
remove_fillers

# Note each cell's master and place and each net's pins, to find what the repair changes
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
  puts "eco: [llength $repair_locked] cells locked through the repair"
}

# Repair setup, then hold, against the margins. The clock tree stays as built, and the
# options of ECO_SETUP_ARGS and ECO_HOLD_ARGS keep the repair from rebuilding logic or
# moving cells, since the ECO keeps logic, placement and tree.
global_route -start_incremental
repair_timing -setup -setup_margin [dict get $margins setup] -skip_last_gasp {*}$::env(ECO_SETUP_ARGS) -verbose
repair_timing -hold -hold_margin [dict get $margins hold] {*}$::env(ECO_HOLD_ARGS) -verbose
foreach inst $repair_locked {
  if { [$inst getPlacementStatus] eq "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}

# Legalize the new and resized cells while every other cell is locked in place
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $start_cells $name]
       && [lindex [dict get $start_cells $name] 0] eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# List the inserted, resized, removed and moved cells
set inserted {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { ![dict exists $start_cells $name] } {
    lappend inserted $name
    puts "eco: inserted $name ($master)"
    continue
  }
  lassign [dict get $start_cells $name] start_master x y orient
  if { $start_master ne $master } {
    lappend resized $name
    puts "eco: resized $name from $start_master to $master"
  } elseif { [list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]] } {
    lappend moved $name
    puts "eco: FAIL $name moved, though neither its master nor its pins changed"
  }
}
set removed {}
foreach name [dict keys $start_cells] {
  if { [$block findInst $name] eq "NULL" } {
    lappend removed $name
    puts "eco: removed $name ([lindex [dict get $start_cells $name] 0])"
  }
}
if { [llength $moved] } {
  lappend failures "[llength $moved] unchanged cells moved"
}

# Destroy the wires of each net whose pins changed or sit on a resized cell
set resized_nets [dict create]
foreach name $resized {
  foreach iterm [[$block findInst $name] getITerms] {
    if { [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] } {
      dict set resized_nets [[$iterm getNet] getName] 1
    }
  }
}
set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if { [$net isSpecial] } {
    continue
  }
  if { [dict exists $resized_nets $name] || ![dict exists $start_nets $name]
       || [dict get $start_nets $name] ne [net_pins $net] } {
    lappend rerouted $name
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "eco: [llength $inserted] cells inserted, [llength $resized] resized, [llength $removed] removed,\
  [llength $rerouted] nets to route again"
foreach name $rerouted {
  puts "eco: route again $name"
}

# Route the changed nets
global_route -end_incremental
detailed_route -output_drc $reports/5_4_eco_drc.rpt -verbose 1
if { ![design_is_routed -verbose] } {
  puts "eco: FAIL the design has unrouted nets after detailed routing"
  lappend failures "unrouted nets"
}
set antenna_violations [check_antennas -report_file $reports/5_4_eco_antennas.log]
if { $antenna_violations != 0 } {
  puts "eco: FAIL $antenna_violations antenna violations after detailed routing"
  lappend failures "antenna violations"
}

# Fill the rows again and join the supplies of the new cells
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Count the router's violations on the filled layout. The report lists one violation
# type line each, so a report with content but no such line cannot be read.
set drc_report $reports/5_4_eco_drc_check.rpt
drt::check_drc -output_file $drc_report
if { ![file exists $drc_report] } {
  puts "eco: FAIL the design rule check wrote no report"
  lappend failures "no design rule report"
} else {
  set report [open $drc_report]
  set text [read $report]
  close $report
  set violations [regexp -all -line {^\s*violation type:} $text]
  if { $violations == 0 && [string trim $text] ne "" } {
    puts "eco: FAIL cannot read $drc_report"
    lappend failures "unread design rule report"
  } elseif { $violations } {
    puts "eco: FAIL $violations design rule violations after routing, see $drc_report"
    lappend failures "design rule violations"
  } else {
    puts "eco: no design rule violation in $drc_report"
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
puts "eco: mode  corner check   before    after  margin"
foreach mode {func shift} {
  foreach corner {slow fast} {
    foreach check {setup hold} {
      if { ![info exists worst(before,$mode,$corner,$check)] || ![info exists worst(after,$mode,$corner,$check)] } {
        continue
      }
      set before $worst(before,$mode,$corner,$check)
      set after $worst(after,$mode,$corner,$check)
      set state [expr { $after < 0 ? "FAIL" : ($after < [dict get $margins $check] ? "under margin" : "met") }]
      puts [format "eco: %-5s %-6s %-5s %+7.3f  %+7.3f  %s" $mode $corner $check $before $after $state]
      if { $after < 0 } {
        lappend failures "$mode $corner $check slack $after"
      }
    }
  }
}

# Write the database for the final stages, or keep a failed one apart from them
stop_on_failures
write_db $results/5_4_eco.odb
puts "eco: PASS, wrote $results/5_4_eco.odb"
