# Skew schedule report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set corners {slow fast}

# Read the parasitics of each corner, the final extraction's unless others are named
foreach corner $corners {
  if { [info exists ::env(SCHEDULE_SPEF_DIR)] } {
    read_spef -corner $corner [lindex [glob [file join $::env(SCHEDULE_SPEF_DIR) ${corner}_*.spef]] 0]
  } else {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
}

# Read the early and late arrival of a clock pin at one corner
proc pin_arrival { pin corner } {
  with_output_to_variable text { report_arrival -scene $corner $pin }
  if { ![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text all early late] } {
    utl::error FLW 160 "No rising arrival at $pin in the $corner corner."
  }
  return [list $early $late]
}

# Average the arrival at the flops of a clock at one corner, midway between early and late
proc mean_arrival { clock corner } {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set cell [get_property [get_property $pin instance] ref_name]
    if { [string match RM_IHPSG13_* $cell] || [string match *lgcp* $cell] } {
      continue
    }
    lassign [pin_arrival [get_full_name $pin] $corner] early late
    set sum [expr {$sum + ($early + $late) / 2}]
    incr count
  }
  return [expr {$sum / $count}]
}

# Find the worst slack of a kind of check at one corner, or a dash where nothing is timed
proc worst_slack { kind corner args } {
  set paths [find_timing_paths -path_delay $kind -scenes $corner -group_path_count 1 {*}$args]
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if { $worst == "" || $slack < $worst } {
      set worst $slack
    }
  }
  return [expr {$worst == "" ? "-" : [format %.3f $worst]}]
}

foreach corner $corners {
  foreach clock {core_clk chan_clk} {
    set mean($clock,$corner) [mean_arrival $clock $corner]
    puts [format "Schedule report: %s flops at %.3f ns, %s corner" $clock $mean($clock,$corner) $corner]
  }
}

# Report every macro clock pin: its offset, then the read paths it launches and the
# inputs it samples, setup and hold at both corners
foreach macro [$block getInsts] {
  if { ![[$macro getMaster] isBlock] } {
    continue
  }
  foreach port {A B} {
    set clock_pin [$macro findITerm ${port}_CLK]
    if { $clock_pin == "NULL" || [$clock_pin getNet] == "NULL" } {
      continue
    }
    set name [$macro getName]/${port}_CLK
    set clock [get_property [lindex [get_property [get_pins $name] clocks] 0] name]
    set line [format "Schedule report: %-34s %-8s" $name $clock]
    foreach corner $corners {
      lassign [pin_arrival $name $corner] early late
      append line [format " offset %s %+.3f" $corner [expr {($early + $late) / 2 - $mean($clock,$corner)}]]
    }
    set outputs [get_pins -quiet [$macro getName]/${port}_DOUT*]
    set inputs {}
    foreach pin [get_pins [$macro getName]/${port}_*] {
      if { [get_property $pin direction] == "input" && ![string match *CLK [get_full_name $pin]]
           && ![string match *BIST* [get_full_name $pin]] } {
        lappend inputs $pin
      }
    }
    foreach corner $corners {
      set read_setup [expr {$outputs == {} ? "-" : [worst_slack max $corner -through $outputs]}]
      set read_hold [expr {$outputs == {} ? "-" : [worst_slack min $corner -through $outputs]}]
      set write_setup [worst_slack max $corner -to $inputs]
      set write_hold [worst_slack min $corner -to $inputs]
      append line " | $corner read $read_setup $read_hold write $write_setup $write_hold"
    }
    puts $line
  }
}

# Measure how far each macro's read registers stand from their data pins
foreach macro [$block getInsts] {
  if { ![[$macro getMaster] isBlock] } {
    continue
  }
  set count 0
  set farthest 0.0
  foreach iterm [$macro getITerms] {
    if { ![string match *DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] == "NULL" } {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    foreach load [[$iterm getNet] getITerms] {
      if { ![$load isInputSignal] } {
        continue
      }
      lassign [$load getAvgXY] found x y
      set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double([$block getDbUnitsPerMicron])}]
      set farthest [expr {max($farthest, $distance)}]
      incr count
    }
  }
  if { $count > 0 } {
    puts [format "Schedule report: %-30s %2d loads on its data outputs, farthest %.1f um from its pin" \
      [$macro getName] $count $farthest]
  }
}
