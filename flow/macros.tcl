# Macro placement

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($units)}]
set core_top [expr {[$core yMax] / double($units)}]
set row [lindex [$block getRows] 0]
set row_height [expr {[[$row getSite] getHeight] / double($units)}]

# Find one macro by its master and instance name
proc find_macro { master path } {
  set pattern "^[join $path {[./]}]$"
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master && [regexp $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 110 "Found [llength $found] instances of $master named [join $path /], not one."
  }
  return [lindex $found 0]
}

# Place a row of macros across the core, flush with both ends and evenly apart
proc place_row { macros y orientation } {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set core_left [expr {[[$block getCoreArea] xMin] / double($units)}]
  set core_right [expr {[[$block getCoreArea] xMax] / double($units)}]
  set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($units)}]
  set total 0.0
  foreach macro $macros {
    set total [expr {$total + [[$macro getMaster] getWidth] / double($units)}]
  }
  set gap [expr {($core_right - $core_left - $total) / ([llength $macros] - 1)}]
  if { $gap < 0 } {
    utl::error FLW 111 "The core is [expr {$core_right - $core_left}] um wide, too narrow for a row of $total um."
  }
  set x $core_left
  foreach macro $macros {
    set snapped [expr {$core_left + floor(($x - $core_left) / $site_width + 1e-6) * $site_width}]
    place_macro -macro_name [$macro getName] -location [list $snapped $y] -orientation $orientation -exact
    $macro setPlacementStatus FIRM
    set x [expr {$x + [[$macro getMaster] getWidth] / double($units) + $gap}]
  }
  puts [format "Macros: row at y %.2f um, %s, %d macros %.2f um apart" \
    $y $orientation [llength $macros] $gap]
}

# Put the map banks along the north edge, pins facing south to their pipelines
set map_master RM_IHPSG13_1P_512x64_c2_bm_bist
set banks {}
foreach bank {0 1 2 3} {
  lappend banks [find_macro $map_master [list u_bank$bank u_sram u_macro]]
}
set bank_height [expr {[[[lindex $banks 0] getMaster] getHeight] / double($units)}]
set north_y [expr {$core_bottom + floor(($core_top - $bank_height - $core_bottom) / $row_height) * $row_height}]
place_row $banks $north_y R0

# Put the crossing macros along the south edge, mirrored so their pins face north
set fifo_master RM_IHPSG13_2P_512x32_c2_bm_bist
set fifos {}
foreach path {{u_rx_fifo u_sram_low} {u_rx_fifo u_sram_high} {u_tx_fifo u_sram_low} {u_tx_fifo u_sram_high}} {
  lappend fifos [find_macro $fifo_master [concat $path u_macro]]
}
place_row $fifos $core_bottom MX

# Check that no macro is left to the automatic placer
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [lsearch -exact [concat $banks $fifos] $inst] < 0 } {
    utl::error FLW 112 "Macro [$inst getName] has no place in the floorplan."
  }
}

# Keep cells out of each macro's halo, which is deeper on the pin side
lassign $::env(MACRO_PLACE_HALO) halo_side halo_pins
foreach macro [concat $banks $fifos] {
  set box [$macro getBBox]
  set left [expr {max([$box xMin] - round($halo_side * $units), [$core xMin])}]
  set right [expr {min([$box xMax] + round($halo_side * $units), [$core xMax])}]
  if { [$macro getOrient] == "R0" } {
    set bottom [expr {max([$box yMin] - round($halo_pins * $units), [$core yMin])}]
    set top [expr {min([$box yMax] + round($halo_side * $units), [$core yMax])}]
  } else {
    set bottom [expr {max([$box yMin] - round($halo_side * $units), [$core yMin])}]
    set top [expr {min([$box yMax] + round($halo_pins * $units), [$core yMax])}]
  }
  odb::dbBlockage_create $block $left $bottom $right $top
}
puts "Macro halos: $halo_side um at the sides, $halo_pins um on the pin side"
