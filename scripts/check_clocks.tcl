# Clock tree and skew schedule check

package require csv

set insertion_limit 2.7
set skew_limit 0.6
set offset_limit 1.2
set corners {slow fast}
set failures 0
set checks 0

# Report one verdict
proc verdict { passed text } {
  global failures checks
  incr checks
  if { $passed } {
    puts "check_clocks: PASS $text"
  } else {
    incr failures
    puts "check_clocks: FAIL $text"
  }
}

# Stop on input that cannot be read
proc refuse { text } {
  puts "check_clocks: FAIL $text"
  puts "check_clocks: cannot run"
  exit 1
}

if { [llength $argv] < 3 } {
  refuse "usage: check_clocks.tcl SCHEDULE ARRIVAL_FOLDER MODE=SDC..."
}
set arguments [lassign $argv schedule_file arrival_folder]
set modes {}
foreach argument $arguments {
  if { ![regexp {^([a-z]+)=(.+)$} $argument -> mode sdc] } {
    refuse "argument $argument is not MODE=SDC"
  }
  lappend modes $mode
  set sdc_file($mode) $sdc
}

# Read the spares that a metal-only fix takes, from the fix file that CHECK_FIX names
set taken {}
if { [info exists ::env(CHECK_FIX)] && $::env(CHECK_FIX) ne "" } {
  if { ![file readable $::env(CHECK_FIX)] } {
    refuse "cannot read the fix file $::env(CHECK_FIX)"
  }
  set channel [open $::env(CHECK_FIX)]
  foreach line [split [read $channel] \n] {
    set words [regexp -all -inline {\S+} $line]
    if { [lindex $words 0] eq "spare" } {
      lappend taken [lindex $words 1]
    }
  }
  close $channel
  if { $taken == {} } {
    refuse "the fix file $::env(CHECK_FIX) names no spare"
  }
}
set taken_flops [lsearch -all -inline $taken *_sdf*]

# Read the committed schedule
if { ![file readable $schedule_file] } {
  refuse "cannot read the skew schedule $schedule_file"
}
set file [open $schedule_file]
set rows {}
set line_number 0
set header 0
while { [gets $file line] >= 0 } {
  incr line_number
  if { [string trim $line] == "" || [string match "#*" $line] } {
    continue
  }
  set fields [csv::split $line]
  if { !$header } {
    set header 1
    if { $fields != {pin offset_ns tolerance_ns paths reason} } {
      refuse "$schedule_file: header is '$line', not pin,offset_ns,tolerance_ns,paths,reason"
    }
    continue
  }
  if { [llength $fields] != 5 } {
    refuse "$schedule_file line $line_number: [llength $fields] fields, not 5"
  }
  lassign $fields pin offset tolerance paths reason
  if { ![string is double -strict $offset] || ![string is double -strict $tolerance] || $tolerance <= 0
       || [string trim $paths] == "" || [string trim $reason] == "" || ![string match */* $pin] } {
    refuse "$schedule_file line $line_number: cannot read '$line'"
  }
  lappend rows [list $pin $offset $tolerance]
}
close $file
if { $rows == {} } {
  refuse "$schedule_file lists no offset"
}
puts "check_clocks: read [llength $rows] offsets from $schedule_file"

# Match a schedule pattern, in which only * is a wildcard
proc matches { pattern name } {
  return [string match [string map {\\ \\\\ [ \\[ ] \\] ? \\?} $pattern] $name]
}

# Find the clock-path slew limits that a mode's constraints set
proc slew_limits { sdc } {
  if { ![file readable $sdc] } {
    refuse "cannot read $sdc"
  }
  set limits {}
  set file [open $sdc]
  set text [read $file]
  close $file
  foreach line [split [string map {"\\\n" " "} $text] "\n"] {
    set line [string trim $line]
    if { ![string match set_max_transition* $line] || [string first -clock_path $line] < 0 } {
      continue
    }
    set words [string map {[ " " ] " " \{ " " \} " "} $line]
    set value ""
    set names {}
    set skip 0
    foreach word [lrange $words 1 end] {
      if { [string is double -strict $word] && $value == "" } {
        set value $word
      } elseif { $word == "all_clocks" } {
        lappend names *
      } elseif { $word in {get_clocks -clock_path -rise -fall} } {
        continue
      } elseif { [string match {[$-]*} $word] } {
        set skip 1
      } else {
        lappend names $word
      }
    }
    if { $skip || $value == "" || $names == {} } {
      refuse "$sdc: cannot read '$line'"
    }
    foreach name $names {
      lappend limits $name $value
    }
  }
  return $limits
}

# Read one arrival file
proc read_arrivals { path } {
  if { ![file readable $path] } {
    refuse "cannot read $path"
  }
  set data [dict create parasitics "" clocks {} sinks {} tree {} complete 0]
  set file [open $path]
  while { [gets $file line] >= 0 } {
    set fields [split $line "\t"]
    switch -- [lindex $fields 0] {
      parasitics { dict set data parasitics [lindex $fields 1] }
      clock {
        lassign $fields - clock port arrival
        dict set data clocks $clock [list $port $arrival]
      }
      sink { dict lappend data sinks [lrange $fields 1 end] }
      tree { dict lappend data tree [lrange $fields 1 end] }
      end { dict set data complete 1 }
      default {
        close $file
        refuse "$path: cannot read '$line'"
      }
    }
  }
  close $file
  if { ![dict get $data complete] || [dict get $data sinks] == {} || [dict get $data tree] == {} } {
    refuse "$path is incomplete"
  }
  return $data
}

foreach mode $modes {
  set limits [slew_limits $sdc_file($mode)]
  foreach corner $corners {
    set data [read_arrivals [file join $arrival_folder ${mode}_$corner.tsv]]
    set where "$mode $corner"
    puts "check_clocks: $where, parasitics [dict get $data parasitics]"

    # Sort the sinks by clock, and find the scheduled ones
    array unset arrival
    array unset kind
    array unset row_of
    set by_clock {}
    set unclocked {}
    set spares {}
    set clocked_spares {}
    set taken_sinks {}
    foreach sink [dict get $data sinks] {
      lassign $sink clock pin type value slew
      # Count a spare flop that a fix takes as a register like any other
      if { [lindex [split $pin /] 0] in $taken } {
        if { $clock != "-" && [string first , $clock] < 0 } {
          lappend taken_sinks $pin
        }
      } elseif { [string match spare_* $pin] } {
        # Set the other spare flops apart: each holds its clock pin at 0 and is on no clock
        if { $clock == "-" } {
          lappend spares $pin
        } else {
          lappend clocked_spares "$pin ($clock)"
        }
        continue
      }
      if { $clock == "-" || [string first , $clock] >= 0 || ![string is double -strict $value] } {
        lappend unclocked "$pin ($clock)"
        continue
      }
      set arrival($pin) [expr {$value - [lindex [dict get [dict get $data clocks] $clock] 1]}]
      set kind($pin) $type
      dict lappend by_clock $clock $pin
      set index 0
      foreach row $rows {
        if { [matches [lindex $row 0] $pin] } {
          lappend row_of($pin) $index
        }
        incr index
      }
    }
    verdict [expr {$unclocked == {}}] \
      "$where: [llength [dict get $data sinks]] clock pins, [llength $spares] of them spare flops on no clock,\
      [llength $unclocked] others without exactly one clock [lrange $unclocked 0 4]"
    verdict [expr {$clocked_spares == {}}] \
      "$where: [llength $clocked_spares] spare flops on a clock [lrange $clocked_spares 0 4]"
    verdict [expr {[llength $taken_sinks] == [llength $taken_flops]}] \
      "$where: [llength $taken_sinks] of the fix's [llength $taken_flops] taken spare flops clocked as registers\
      [lrange $taken_sinks 0 4]"
    set index 0
    foreach row $rows {
      set hits 0
      foreach pin [array names row_of] {
        if { $index in $row_of($pin) } {
          incr hits
        }
      }
      verdict [expr {$hits > 0}] "$where: schedule pin [lindex $row 0] matches $hits clock pins"
      incr index
    }
    set doubles {}
    foreach pin [array names row_of] {
      if { [llength $row_of($pin)] > 1 } {
        lappend doubles $pin
      }
    }
    verdict [expr {$doubles == {}}] "$where: [llength $doubles] clock pins under two schedule rows [lrange $doubles 0 4]"

    foreach clock [dict keys [dict get $data clocks]] {
      set count [expr {[dict exists $by_clock $clock] ? [llength [dict get $by_clock $clock]] : 0}]
      verdict [expr {$count > 0}] "$where: $clock reaches $count clock pins"
    }

    dict for {clock pins} $by_clock {
      set port [lindex [dict get [dict get $data clocks] $clock] 0]

      # Check the insertion delay to every register and macro clock pin
      set latest [lindex $pins 0]
      foreach pin $pins {
        if { $arrival($pin) > $arrival($latest) } {
          set latest $pin
        }
      }
      verdict [expr {$arrival($latest) <= $insertion_limit}] [format \
        "%s: %s insertion delay from port %s at most %.3f ns over %d pins (%s), limit %.1f ns" \
        $where $clock $port $arrival($latest) [llength $pins] $latest $insertion_limit]

      # Check the skew among the pins outside the schedule, and find their mean latency
      set balanced {}
      set sum 0.0
      set registers 0
      foreach pin $pins {
        if { ![info exists row_of($pin)] } {
          lappend balanced $pin
          if { $kind($pin) == "register" } {
            set sum [expr {$sum + $arrival($pin)}]
            incr registers
          }
        }
      }
      if { $registers == 0 } {
        verdict 0 "$where: $clock has no register outside the schedule"
        continue
      }
      set mean [expr {$sum / $registers}]
      set mean_latency($mode,$corner,$clock) $mean
      set earliest [lindex $balanced 0]
      set latest [lindex $balanced 0]
      foreach pin $balanced {
        if { $arrival($pin) < $arrival($earliest) } {
          set earliest $pin
        }
        if { $arrival($pin) > $arrival($latest) } {
          set latest $pin
        }
      }
      set skew [expr {$arrival($latest) - $arrival($earliest)}]
      verdict [expr {$skew <= $skew_limit}] [format \
        "%s: %s skew %.3f ns over %d pins outside the schedule, mean register latency %.3f ns, earliest %s %.3f, latest %s %.3f, limit %.1f ns" \
        $where $clock $skew [llength $balanced] $mean $earliest $arrival($earliest) $latest $arrival($latest) $skew_limit]

      # Check each scheduled offset against its limit and against the schedule
      #
      # The schedule gives each offset at the slow corner. At the fast corner the
      # intended offset is scaled by the ratio of the mean latencies, since the
      # offset is made of the same tree cells and wires as the latency.
      set scale 1.0
      if { $corner != [lindex $corners 0] } {
        set reference "$mode,[lindex $corners 0],$clock"
        if { ![info exists mean_latency($reference)] } {
          verdict 0 "$where: $clock has no slow-corner latency to scale the schedule by"
          continue
        }
        set scale [expr {$mean / $mean_latency($reference)}]
      }
      foreach pin $pins {
        if { ![info exists row_of($pin)] } {
          continue
        }
        lassign [lindex $rows [lindex $row_of($pin) 0]] pattern intended tolerance
        set offset [expr {$arrival($pin) - $mean}]
        set expected [expr {$intended * $scale}]
        verdict [expr {abs($offset) <= $offset_limit && abs($offset - $expected) <= $tolerance}] [format \
          "%s: %s offset %+.3f ns, scheduled %+.3f ns (%+.2f at the slow corner, scaled by %.3f), tolerance %.2f ns, limit %.1f ns" \
          $where $pin $offset $expected $intended $scale $tolerance $offset_limit]
      }
    }

    # Check the clock-path slew wherever the constraints limit it
    if { $limits == {} } {
      set worst 0.0
      set worst_pin ""
      foreach item [dict get $data tree] {
        lassign $item clock pin slew
        if { [string is double -strict $slew] && $slew > $worst } {
          set worst $slew
          set worst_pin $pin
        }
      }
      puts [format "check_clocks: %s: the constraints set no clock-path slew limit, so none is judged; worst clock-path slew %.3f ns at %s" \
        $where $worst $worst_pin]
      continue
    }
    foreach {name limit} $limits {
      set over {}
      set count 0
      set worst 0.0
      foreach item [dict get $data tree] {
        lassign $item clock pin slew
        if { ![string match $name $clock] } {
          continue
        }
        if { ![string is double -strict $slew] } {
          refuse "$where: slew '$slew' at $pin cannot be read"
        }
        incr count
        set worst [expr {max($worst, $slew)}]
        if { $slew > $limit } {
          lappend over [format "%s %.3f" $pin $slew]
        }
      }
      verdict [expr {$count > 0 && $over == {}}] [format \
        "%s: clock-path slew of %s at %d pins at most %.3f ns, limit %s ns, %d over: %s" \
        $where $name $count $worst $limit [llength $over] [lrange $over 0 4]]
    }
  }
}

puts "check_clocks: $checks checks, $failures failed"
exit [expr {$failures > 0}]
