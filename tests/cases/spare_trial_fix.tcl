# Trial metal-only fix with the spares

# A trial, not a release: on a release 1.5 final database, the data pin of each register
# that a pattern of TRIAL_CELLS matches is taken off its net and driven through the nearest spare buffer of
# TRIAL_KIND, whose input leaves its hold net for the pin's old net. The function stays,
# so the trial shows what rewiring a spare costs in metal, routing and timing. Run by
# make release-1-5-trial-fix, which then holds the result to the start's base layers.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. .. flow signoff_parasitics.tcl]
check_signoff_settings trial
foreach variable {TRIAL_START TRIAL_CELLS TRIAL_KIND} {
  if { ![info exists ::env($variable)] || $::env($variable) eq "" } {
    puts "trial: FAIL $variable is not set"
    exit 1
  }
}
foreach liberty [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
  read_liberty $liberty
}
read_db $::env(TRIAL_START)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Time both modes at both corners on sign-off's extraction
proc time_stage { stage } {
  extract_signoff_corners trial 6_1_trial $stage
  foreach mode {func shift} sdc [list $::env(FUNC_SDC_FILE) $::env(SHIFT_SDC_FILE)] {
    if { $stage eq "before" } {
      set_mode $mode
    }
    define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES) -spef ${stage}_slow
    define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES) -spef ${stage}_fast
    if { $stage eq "before" } {
      source $sdc
      set_propagated_clock [all_clocks]
    }
  }
}
# Find the data pin of each register that the patterns name, one each
proc trial_pins {} {
  set pins {}
  foreach pattern $::env(TRIAL_CELLS) {
    set cells [get_cells $pattern]
    if { [llength $cells] != 1 } {
      puts "trial: FAIL $pattern matches [llength $cells] cells, not one"
      exit 1
    }
    lappend pins [get_pins -of_objects $cells -filter "lib_pin_name == D"]
  }
  return $pins
}
proc pin_slacks { stage } {
  foreach pin [trial_pins] {
    set name [get_full_name $pin]
    foreach scene {func_slow func_fast} kind {max min} check {setup hold} {
      set path [lindex [find_timing_paths -to $pin -path_delay $kind -scenes $scene] 0]
      set ::slack($stage,$name,$check) [get_property $path slack]
    }
  }
  foreach mode {func shift} {
    foreach corner {slow fast} {
      foreach kind {max min} check {setup hold} {
        set worst ""
        foreach path [find_timing_paths -path_delay $kind -scenes ${mode}_$corner -group_path_count 1] {
          set slack [get_property $path slack]
          if { $worst eq "" || $slack < $worst } {
            set worst $slack
          }
        }
        set ::worst($stage,$mode,$corner,$check) $worst
      }
    }
  }
}
set ::clock_tree_built 1
time_stage before
pin_slacks before

# Drive each pin through the nearest spare of the kind
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set used {}
set changed {}
foreach pin [trial_pins] {
  set name [get_full_name $pin]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set iterm [$inst findITerm D]
  set net [$iterm getNet]
  lassign [$inst getLocation] x y
  set best ""
  foreach spare [$block getInsts] {
    if { [string match spare_*_${::env(TRIAL_KIND)}_* [$spare getName]] && [lsearch -exact $used $spare] < 0 } {
      lassign [$spare getLocation] sx sy
      set distance [expr { abs($sx - $x) + abs($sy - $y) }]
      if { $best eq "" || $distance < [lindex $best 0] } {
        set best [list $distance $spare]
      }
    }
  }
  lassign $best distance spare
  lappend used $spare
  $spare setDoNotTouch 0
  set input [lindex [lmap term [$spare getITerms] { expr { [$term isInputSignal] ? $term : [continue] } }] 0]
  set output [lindex [lmap term [$spare getITerms] { expr { [$term isOutputSignal] ? $term : [continue] } }] 0]
  set hold [$input getNet]
  $input disconnect
  $input connect $net
  $iterm disconnect
  set fixed [odb::dbNet_create $block trial_[$spare getName]]
  $output connect $fixed
  $iterm connect $fixed
  lappend changed $net $hold $fixed
  puts [format "trial: %s now through %s, %.1f um away" $name [$spare getName] [expr { double($distance) / $units }]]
}

# Route the changed nets again, and only them
foreach net $changed {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
set violations [detailed_route_num_drvs]
set antennas [check_antennas]
if { $violations || $antennas || ![design_is_routed] } {
  puts "trial: FAIL $violations router violations, $antennas antenna violations after the trial's route"
  exit 1
}

# Time again, and give what the fix cost at each pin and in the worst paths
time_stage after
pin_slacks after
puts "trial: pin                                   check  before    after"
foreach pin [trial_pins] {
  set name [get_full_name $pin]
  foreach check {setup hold} {
    puts [format "trial: %-38s %-5s %+7.3f  %+7.3f" $name $check $::slack(before,$name,$check) $::slack(after,$name,$check)]
  }
}
foreach mode {func shift} {
  foreach corner {slow fast} {
    foreach check {setup hold} {
      puts [format "trial: worst %-5s %-4s %-5s %+7.3f  %+7.3f" $mode $corner $check $::worst(before,$mode,$corner,$check) \
        $::worst(after,$mode,$corner,$check)]
    }
  }
}
write_def $::env(RESULTS_DIR)/6_final.def
puts "trial: PASS, wrote $::env(RESULTS_DIR)/6_final.def"
