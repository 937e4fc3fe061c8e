# Skew schedule

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]

# Average the late arrival at the flops of a clock, clock gates and macros left out
proc mean_register_arrival { clock } {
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
  return [expr {$sum / $count}]
}

# Collect the ungated nets of a tree with the late arrival and place of their drivers
proc tree_taps { root } {
  set taps {}
  set nets [list $root]
  while { $nets != {} } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if { [string match sg13g2_buf_* $master] && ![string match *_clock_buffer [$inst getName]] } {
          lappend nets [[$inst findITerm X] getNet]
        }
      } elseif { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    lassign [$driver getAvgXY] found x y
    lappend taps [list $net [get_property $pin arrival_max_rise] $x $y $loads]
  }
  return $taps
}

# Tell whether a macro clock pin's slew is within SRAM_CLOCK_MAX_SLEW, where that is set. A
# small buffer that hits its arrival can drive the long wire to the macro too slowly.
proc slew_allowed { macro_name pin_name } {
  if { ![info exists ::env(SRAM_CLOCK_MAX_SLEW)] || $::env(SRAM_CLOCK_MAX_SLEW) eq "" } {
    return 1
  }
  set pin [get_pins $macro_name/$pin_name]
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  return [expr {$slew <= $::env(SRAM_CLOCK_MAX_SLEW)}]
}

# Find the late arrival that a macro clock pin is aimed at
proc pin_target { entry } {
  lassign $entry macro_name pin_name buffer_name root_name clock offset
  return [expr {[mean_register_arrival $clock] - $offset}]
}

# Time a macro clock pin with its buffer on a tap and of a size
proc try_tap { entry net size } {
  lassign $entry macro_name pin_name buffer_name
  set buffer [[ord::get_db_block] findInst $buffer_name]
  set input [$buffer findITerm A]
  if { [$input getNet] != $net } {
    if { [$input getNet] != "NULL" } {
      $input disconnect
    }
    $input connect $net
  }
  $buffer swapMaster [[ord::get_db] findMaster $size]
  if { $::schedule_buffer_at_tap } {
    place_at_driver $buffer $net
  }
  estimate_parasitics -placement
  return [get_property [get_pins $macro_name/$pin_name] arrival_max_rise]
}

# Put a macro clock buffer beside the driver of its tap, so that the tap's net takes only the
# buffer's input and the buffer drives the wire to the macro. A grade whose tree is too fast for
# taps near the macros sets SRAM_CLOCK_BUFFER_AT_TAP, since long wires on the trunk's nets
# slowed the whole tree by up to 1 ns. The root net, which the clock mux drives, is then no
# tap, because even the buffers' inputs on it slowed every register by 0.35 ns.
set ::schedule_buffer_at_tap [expr { [info exists ::env(SRAM_CLOCK_BUFFER_AT_TAP)] && $::env(SRAM_CLOCK_BUFFER_AT_TAP) }]

proc place_at_driver { buffer net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lassign [[$iterm getInst] getLocation] x y
      $buffer setLocation $x $y
      return
    }
  }
}

# Try the taps near a macro clock buffer, then the sizes of the buffer on the four
# best of them, and keep the pair whose pin arrives nearest its target
proc choose_tap { entry target } {
  lassign $entry macro_name pin_name buffer_name root_name
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  lassign [[[$block findInst $macro_name] findITerm $pin_name] getAvgXY] found pin_x pin_y
  unset_dont_touch [get_cells $buffer_name]

  # Look within the reach first, and twice as far each time nothing suits
  set taps [tree_taps [$block findNet $root_name]]
  set tried {}
  for { set reach $::env(SRAM_CLOCK_REACH) } { $tried == {} && $reach <= 4000 } { set reach [expr {2 * $reach}] } {
    foreach tap $taps {
      lassign $tap net arrival tap_x tap_y loads
      set distance [expr {(abs($tap_x - $pin_x) + abs($tap_y - $pin_y)) / double($units)}]
      if { $loads >= 8 || $distance > $reach || $arrival > $target - 0.05 || $arrival < $target - 0.7 } {
        continue
      }
      if { $::schedule_buffer_at_tap && $net == [$block findNet $root_name] } {
        continue
      }
      set error [expr {[try_tap $entry $net $::env(SRAM_CLOCK_BUFFER)] - $target}]
      lappend tried [list $net [expr {abs($error)}]]
    }
  }
  if { $tried == {} } {
    foreach tap [lsort -real -index 1 $taps] {
      lassign $tap net arrival tap_x tap_y loads
      set distance [expr {(abs($tap_x - $pin_x) + abs($tap_y - $pin_y)) / double($units)}]
      if { $distance <= 4000 } {
        puts [format "Skew schedule: %s arrives at %.3f ns, %d loads, %.0f um away" [$net getName] $arrival $loads $distance]
      }
    }
    utl::error FLW 151 "No tap of the tree suits $macro_name/$pin_name, aimed at [format %.3f $target] ns."
  }
  set best ""
  foreach candidate [lrange [lsort -real -index 1 $tried] 0 3] {
    set net [lindex $candidate 0]
    foreach size $::env(SRAM_CLOCK_BUFFER_SIZES) {
      set error [expr {abs([try_tap $entry $net $size] - $target)}]
      set allowed [slew_allowed $macro_name $pin_name]
      if { $best == "" || ($allowed && ![lindex $best 3])
           || ($allowed == [lindex $best 3] && $error < [lindex $best 2]) } {
        set best [list $net $size $error $allowed]
      }
    }
  }
  lassign $best net size error allowed
  if { !$allowed } {
    puts "Skew schedule: no size on the best taps keeps $macro_name/$pin_name within a slew of $::env(SRAM_CLOCK_MAX_SLEW) ns"
  }
  try_tap $entry $net $size
  set_dont_touch [get_cells $buffer_name]
  puts [format "Skew schedule: %s/%s on %s by %s, %+.3f ns from its aim of %.3f ns" \
    $macro_name $pin_name [$net getName] $size $error $target]
  return [$net getName]
}

# Size each macro clock buffer for the arrival nearest its target, all taps loaded
proc size_schedule_buffers { } {
  estimate_parasitics -placement
  foreach entry $::skew_schedule {
    lassign $entry macro_name pin_name buffer_name
    set target [pin_target $entry]
    set buffer [[ord::get_db_block] findInst $buffer_name]
    unset_dont_touch [get_cells $buffer_name]
    set best ""
    foreach size $::env(SRAM_CLOCK_BUFFER_SIZES) {
      $buffer swapMaster [[ord::get_db] findMaster $size]
      estimate_parasitics -placement
      set error [expr {[get_property [get_pins $macro_name/$pin_name] arrival_max_rise] - $target}]
      set allowed [slew_allowed $macro_name $pin_name]
      if { $best == "" || ($allowed && ![lindex $best 2])
           || ($allowed == [lindex $best 2] && abs($error) < abs([lindex $best 1])) } {
        set best [list $size $error $allowed]
      }
    }
    $buffer swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    set_dont_touch [get_cells $buffer_name]
  }
  estimate_parasitics -placement
}

# Report each macro clock pin against the nominal latency of its clock
proc report_skew_schedule { } {
  foreach entry $::skew_schedule {
    lassign $entry macro_name pin_name buffer_name root_name clock offset tap
    set nominal [mean_register_arrival $clock]
    set buffer [[ord::get_db_block] findInst $buffer_name]
    set arrival [get_property [get_pins $macro_name/$pin_name] arrival_max_rise]
    puts [format "Skew schedule: %s/%s by %s from %s, arrives %.3f ns, %+.3f ns from nominal %.3f ns of %s" \
      $macro_name $pin_name [[$buffer getMaster] getName] $tap $arrival [expr {$arrival - $nominal}] \
      $nominal $clock]
  }
}

estimate_parasitics -placement
foreach clock {core_clk chan_clk} {
  puts [format "Skew schedule: %s registers at %.3f ns before the schedule" $clock [mean_register_arrival $clock]]
}

# Give each macro clock pin its own buffer, outside the keep-out under the pin
set ::skew_schedule {}
foreach entry $::scheduled_clock_pins {
  lassign $entry macro_name pin_name root_name clock offset
  set macro [$block findInst $macro_name]
  set clock_pin [$macro findITerm $pin_name]
  set base [string map {. _} [join [lrange [split $macro_name .] 0 end-1] _]]_[string tolower [string index $pin_name 0]]
  set buffer [odb::dbInst_create $block $buffer_master ${base}_clock_buffer]
  set net [odb::dbNet_create $block ${base}_clock]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  $clock_pin connect $net

  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set box [$macro getBBox]
  set depth [expr {round(30.0 * $units)}]
  set buffer_y [expr {[$macro getOrient] == "R0" ? [$box yMin] - $depth : [$box yMax] + $depth}]
  $buffer setLocation [expr {$pin_x - [$buffer_master getWidth] / 2}] $buffer_y
  $buffer setPlacementStatus PLACED

  set_dont_touch [get_nets [$net getName]]
  lappend ::skew_schedule [list $macro_name $pin_name [$buffer getName] $root_name $clock $offset ""]
}

# Choose the taps twice, the second time with every buffer loading the trees
foreach pass {first second} {
  estimate_parasitics -placement
  set targets {}
  foreach entry $::skew_schedule {
    lappend targets [pin_target $entry]
  }
  set taps {}
  foreach entry $::skew_schedule target $targets {
    lappend taps [choose_tap $entry $target]
  }
}
set index 0
foreach tap $taps {
  lset ::skew_schedule $index 6 $tap
  incr index
}

size_schedule_buffers
report_skew_schedule
