# Clock arrivals of one corner and mode

foreach variable {CLOCK_DATABASE CLOCK_CORNER CLOCK_MODE CLOCK_LIBERTY CLOCK_SDC CLOCK_ARRIVALS} {
  if { ![info exists ::env($variable)] || $::env($variable) == "" } {
    puts "clock_arrivals: FAIL $variable is not set"
    exit 1
  }
}
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set tag "clock_arrivals $mode $corner:"

# Load the database, the corner's libraries and the mode's constraints
foreach file [concat [list $::env(CLOCK_DATABASE) $::env(CLOCK_SDC)] $::env(CLOCK_LIBERTY)] {
  if { ![file readable $file] } {
    puts "$tag FAIL cannot read $file"
    exit 1
  }
}
read_db $::env(CLOCK_DATABASE)
foreach liberty $::env(CLOCK_LIBERTY) {
  read_liberty $liberty
}
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
puts "$tag read $::env(CLOCK_DATABASE) with $::env(CLOCK_SDC)"

# Take the parasitics from the extraction when there is one, else estimate them from placement
if { [info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) != "" } {
  if { ![file readable $::env(CLOCK_SPEF)] } {
    puts "$tag FAIL cannot read $::env(CLOCK_SPEF)"
    exit 1
  }
  read_spef $::env(CLOCK_SPEF)
  set parasitics "extracted ($::env(CLOCK_SPEF))"
} else {
  source $::env(CLOCK_RC_SCRIPT)
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "$tag parasitics $parasitics"

set out [open $::env(CLOCK_ARRIVALS) w]
puts $out "parasitics\t$parasitics"
set block [ord::get_db_block]

# Record each clock and the arrival at its port
set clocks {}
foreach clock [all_clocks] {
  set name [get_property $clock name]
  foreach source [get_property $clock sources] {
    set port [get_full_name $source]
    puts $out "clock\t$name\t$port\t[get_property $source arrival_max_rise]"
    lappend clocks [list $name $port]
  }
}
if { $clocks == {} } {
  puts "$tag FAIL the constraints define no clock"
  exit 1
}

# Record every register and macro clock pin with its clocks, latest rising arrival and slew
set sinks 0
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set inst [$block findInst [get_full_name $cell]]
  set kind [expr {$inst != "NULL" && [[$inst getMaster] isBlock] ? "macro" : "register"}]
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_property $clock name]
  }
  if { $names == {} } {
    set names -
  }
  puts $out [join [list sink [join $names ,] [get_full_name $pin] $kind \
    [get_property $pin arrival_max_rise] [get_property $pin slew_max]] "\t"]
  incr sinks
}
puts "$tag $sinks register and macro clock pins"

# Walk each clock's tree from its port through buffers, inverters, muxes, delay cells
# and clock gates, and record the slew at every pin on the way
set tree_pins 0
foreach item $clocks {
  lassign $item name port
  set todo [list [[$block findBTerm $port] getNet]]
  array unset seen
  while { $todo != {} } {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if { $net == "NULL" || [info exists seen($net)] } {
      continue
    }
    set seen($net) 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
      set pin [get_pins $pin_name]
      puts $out [join [list tree $name $pin_name [get_property $pin slew_max]] "\t"]
      incr tree_pins
      if { [$iterm isOutputSignal] || [[$inst getMaster] isBlock] || [get_property $pin is_register_clock] } {
        continue
      }
      set library_cell [get_lib_cells -of_objects [get_cells [$inst getName]]]
      set master [[$inst getMaster] getName]
      if { [get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]
           || [get_property $library_cell is_clock_gate] || [string match *mux2* $master]
           || [string match *dlygate* $master] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] } {
            lappend todo [$output getNet]
          }
        }
      }
    }
  }
}
puts "$tag $tree_pins clock tree pins"

puts $out "end"
close $out
puts "$tag wrote $::env(CLOCK_ARRIVALS)"
