# Chip-side antenna trial of the abstract

set kit $::env(VIEWS_KIT)
set abstract $::env(VIEWS_TRIAL_LEF)
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $abstract
set db [ord::get_db]
set master [$db findMaster mce]
if { $master eq "NULL" } {
  puts "views: FAIL $abstract holds no macro mce"
  exit 1
}

# Place the block in an empty top, with room for the wires on both sides
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip trial]
$block setDieArea [odb::new_Rect 0 0 4000000 3200000]
set inst [odb::dbInst_create $block $master u_mce]
set origin_x 100000
set origin_y 1100000
$inst setOrigin $origin_x $origin_y
$inst setPlacementStatus FIRM
set height [$master getHeight]

# Draw a straight wire from each named pin away from the block, on the pin's layer, with no
# other load. A wire that ends on the pin alone is the worst case for the pin's gate. Each
# wire starts half its width inside the pin, so that with the extensions at its ends exactly
# the given length lies beyond the block's edge.
set length_um $::env(VIEWS_TRIAL_LENGTH)
set length [expr { round($length_um * 1000) }]
set wires {}
foreach pin $::env(VIEWS_TRIAL_PINS) {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    puts "views: FAIL $abstract has no pin $pin"
    exit 1
  }
  set net [odb::dbNet_create $block wire_$pin]
  $iterm connect $net
  set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
  set layer [$shape getTechLayer]
  set half_width [expr { [$layer getWidth] / 2 }]
  set x [expr { $origin_x + ([$shape xMin] + [$shape xMax]) / 2 }]
  if { [$shape yMax] == $height } {
    set start [expr { $origin_y + $height - $half_width }]
    set end [expr { $start + $length }]
  } elseif { [$shape yMin] == 0 } {
    set start [expr { $origin_y + $half_width }]
    set end [expr { $start - $length }]
  } else {
    puts "views: FAIL pin $pin lies on neither the north nor the south edge"
    exit 1
  }
  set encoder [odb::new_dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $layer ROUTED
  $encoder addPoint $x $start
  $encoder addPoint $x $end
  $encoder end
  lappend wires $pin [$layer getName]
}
if { ![llength $wires] } {
  puts "views: FAIL no trial pins named"
  exit 1
}
puts "views: [expr { [llength $wires] / 2 }] trial wires of $length_um um into $abstract"

# Check the top's wires against the pins' antenna areas
set report_file $::env(VIEWS_TRIAL_REPORT)
set violations [check_antennas -verbose -report_file $report_file]
if { ![string is integer -strict $violations] || ![file exists $report_file] } {
  puts "views: FAIL the antenna check gave no count or no report"
  exit 1
}
set file [open $report_file]
set report [read $file]
close $file

# Cut one net's or one layer's lines out of the report
proc report_section { text head next } {
  set start [string first $head $text]
  if { $start < 0 } {
    return ""
  }
  set end [string first $next $text [expr { $start + [string length $head] }]]
  return [string range $text $start [expr { $end < 0 ? "end" : $end - 1 }]]
}

# Read each wire's cumulative area ratio and limit on its layer
set failures 0
set violated 0
puts [format "views: %-18s %-7s %8s %12s %10s  %s" pin layer length ratio limit result]
foreach {pin layer} $wires {
  set section [report_section $report "Net: wire_$pin\n" "\nNet: "]
  set section [report_section $section "Layer: $layer\n" "Layer: "]
  if { ![regexp {Cumulative area ratio: +([0-9.]+)\n +Required ratio: +([0-9.]+) \(Cumulative area\)([^\n]*)} \
      $section -> ratio limit flag] } {
    puts "views: FAIL no cumulative area ratio on $layer for wire_$pin in $report_file"
    incr failures
    continue
  }
  set result [expr { [string match "*VIOLATED*" $flag] ? "violated" : "pass" }]
  if { $result eq "violated" } {
    incr violated
  }
  puts [format "views: %-18s %-7s %5s um %12s %10s  %s" $pin $layer $length_um $ratio $limit $result]
}

if { $violated != $violations } {
  puts "views: FAIL the report shows $violated violated wires, the check counted $violations nets"
  incr failures
}
if { $violated } {
  puts "views: FAIL $violated of [expr { [llength $wires] / 2 }] trial wires violate the antenna rule"
  incr failures
}
if { $failures } {
  exit 1
}
puts "views: PASS every trial wire of $length_um um meets the antenna rule at its pin"
