# Read registers under their macro pins

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]
foreach row [$block getRows] {
  set row_orient([lindex [$row getOrigin] 1]) [$row getOrient]
}

# Find the registers that a net reaches through buffers alone
proc registers_behind { net } {
  set found {}
  set nets [list $net]
  while { $nets != {} } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [$master isSequential] && [[$iterm getMTerm] getName] == "D" } {
        lappend found $inst
      } elseif { [string match sg13g2_buf_* [$master getName]] } {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

# Pair every data output of every macro with the one register it feeds
set placed 0
foreach macro [$block getInsts] {
  if { ![[$macro getMaster] isBlock] } {
    continue
  }
  set outputs {}
  foreach iterm [$macro getITerms] {
    if { ![string match *DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] == "NULL" } {
      continue
    }
    set registers [registers_behind [$iterm getNet]]
    if { $registers == {} && [llength [[$iterm getNet] getITerms]] == 1 } {
      continue
    }
    if { [llength $registers] != 1 } {
      utl::error FLW 140 "[$macro getName]/[[$iterm getMTerm] getName] feeds [llength $registers] registers, not one."
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    lappend outputs [list $pin_x [lindex $registers 0]]
  }
  if { $outputs == {} } {
    continue
  }

  # Take the two rows outside the macro's keep-out on the pin side
  set box [$macro getBBox]
  set keepout $box
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if { [$area xMin] <= [$box xMin] && [$area xMax] >= [$box xMax]
         && [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax] } {
      set keepout $area
    }
  }
  if { [$macro getOrient] == "R0" } {
    set edge [$keepout yMin]
    set first [expr {[$core yMin] + (($edge - [$core yMin]) / $row_height - 1) * $row_height}]
    set rows [list $first [expr {$first - $row_height}]]
  } else {
    set edge [$keepout yMax]
    set first [expr {[$core yMin] + (($edge - [$core yMin] + $row_height - 1) / $row_height) * $row_height}]
    set rows [list $first [expr {$first + $row_height}]]
  }

  # Put each register under its pin, neighbours in alternate rows, and hold it there
  set index 0
  foreach output [lsort -integer -index 0 $outputs] {
    lassign $output pin_x register
    set width [[$register getMaster] getWidth]
    set x [expr {$pin_x - $width / 2}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
    set y [lindex $rows [expr {$index % 2}]]
    $register setOrient $row_orient($y)
    $register setLocation $x $y
    $register setPlacementStatus FIRM
    incr index
    incr placed
  }
  puts [format "Read registers: %2d under %s, rows at %.2f and %.2f um" \
    $index [$macro getName] [expr {[lindex $rows 0] / double($units)}] [expr {[lindex $rows 1] / double($units)}]]
}
puts "Read registers: $placed placed and held"
