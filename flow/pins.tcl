# Pin placement

set block [ord::get_db_block]

# Find the keep-outs of the macros of one master, west to east
proc macro_row { master } {
  set block [ord::get_db_block]
  set row {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] != $master } {
      continue
    }
    set box [$inst getBBox]
    set left [$box xMin]
    set right [$box xMax]
    foreach blockage [$block getBlockages] {
      set keepout [$blockage getBBox]
      if { [$keepout xMin] <= [$box xMin] && [$keepout xMax] >= [$box xMax]
           && [$keepout yMin] <= [$box yMin] && [$keepout yMax] >= [$box yMax] } {
        set left [expr {min($left, [$keepout xMin])}]
        set right [expr {max($right, [$keepout xMax])}]
      }
    }
    lappend row [list $left $right]
  }
  return [lsort -integer -index 0 $row]
}

# List the spans between the keep-outs of neighbouring macros
proc channels { row } {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set spans {}
  foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
    set x1 [expr {[lindex $left 1] / double($units)}]
    set x2 [expr {[lindex $right 0] / double($units)}]
    if { $x2 - $x1 < 20.0 } {
      utl::error FLW 120 "The channel from $x1 to $x2 um is too narrow for pins."
    }
    lappend spans [list $x1 $x2]
  }
  return $spans
}

# Collect the ports whose names match, and mark them as taken
proc ports { patterns } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        if { [info exists ::pin_taken($name)] } {
          utl::error FLW 121 "Port $name falls in two pin groups."
        }
        set ::pin_taken($name) 1
        lappend names $name
        break
      }
    }
  }
  if { $names == {} } {
    utl::error FLW 122 "No port matches $patterns."
  }
  return $names
}

# Constrain a group of ports to a span of one edge
proc pin_group { edge span patterns } {
  lassign $span x1 x2
  set names [ports $patterns]
  set_io_pin_constraint -pin_names $names -region [format "%s:%.2f-%.2f" $edge $x1 $x2]
  puts [format "Pins: %3d on the %-6s edge from %7.2f to %7.2f um (%s)" \
    [llength $names] $edge $x1 $x2 [join $patterns " "]]
}

# Place every pin from a file of place_pin commands, where a grade keeps another layout's pins.
# The pin placer then leaves these fixed pins where they are.
if { [info exists ::env(PINS_FILE)] && $::env(PINS_FILE) ne "" } {
  set signal_ports 0
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] ni {POWER GROUND} } {
      incr signal_ports
    }
  }
  set channel [open $::env(PINS_FILE)]
  set placed [llength [regexp -all -inline -line {^place_pin } [read $channel]]]
  close $channel
  if { $placed != $signal_ports } {
    utl::error FLW 125 "$::env(PINS_FILE) places $placed pins, not the $signal_ports signal ports."
  }
  source $::env(PINS_FILE)
  puts "Pins: $placed placed from $::env(PINS_FILE)"
  return
}

# Find the channels between the map banks and the gaps between the crossing macros
set north [channels [macro_row RM_IHPSG13_1P_512x64_c2_bm_bist]]
set south [channels [macro_row RM_IHPSG13_2P_512x32_c2_bm_bist]]
if { [llength $north] != 3 || [llength $south] != 3 } {
  utl::error FLW 123 "Expected three channels in each macro row."
}

# Split the centre channel: clocks, resets and test in the middle, commands west, completions east
lassign [lindex $north 1] centre_x1 centre_x2
set middle [expr {($centre_x1 + $centre_x2) / 2}]
set test_half 20.0
pin_group top [list [expr {$middle - $test_half}] [expr {$middle + $test_half}]] \
  {core_clk scan_clk core_rst_n scan_mode scan_en scan_in* {scan_out\[[0-6]\]}}
pin_group top [list $centre_x1 [expr {$middle - $test_half - 2}]] {bm_cmd_*}
pin_group top [list [expr {$middle + $test_half + 2}] $centre_x2] {bm_cpl_*}

# Put the request port west and the two buffer streams east
pin_group top [lindex $north 0] {bm_req_*}
pin_group top [lindex $north 2] {bm_fetch_* bm_img_*}

# Bring the band read up between the receive macros and the rewrite between the transmit macros
pin_group bottom [lindex $south 0] {fmt_rd_*}
pin_group bottom [lindex $south 1] {chan_clk chan_rst_n fmt_abort {scan_out\[7\]}}
pin_group bottom [lindex $south 2] {fmt_wr_*}

# Check that every port has a group
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} && ![info exists ::pin_taken([$bterm getName])] } {
    utl::error FLW 124 "Port [$bterm getName] has no pin group."
  }
}
