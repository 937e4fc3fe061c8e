# Floorplan outline

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Sum the synthesized cell area and the macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Snap the core margin to whole sites and rows, so tracks and rows stay in step
foreach lib [[ord::get_db] getLibs] {
  if { [$lib findSite $::env(PLACE_SITE)] != "NULL" } {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width [expr {[$site getWidth] / double($units)}]
set row_height [expr {[$site getHeight] / double($units)}]
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]

# Size the core from the utilization target at a height of a quarter of the width
if { [env_var_exists_and_non_empty CORE_UTILIZATION] } {
  set core_area [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
  set core_height [expr {sqrt($core_area * $::env(CORE_ASPECT_RATIO))}]
  set core_height [expr {round($core_height / $row_height) * $row_height}]
  set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]
  set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
  set ::env(DIE_AREA) [format "0 0 %.3f %.3f" \
    [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]]
  unset ::env(CORE_UTILIZATION)
}

# Report the outline and its utilization
lassign $::env(CORE_AREA) core_x1 core_y1 core_x2 core_y2
set core_width [expr {$core_x2 - $core_x1}]
set core_height [expr {$core_y2 - $core_y1}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "Floorplan: cells %.0f um2, macros %.0f um2" $cell_area $macro_area]
puts [format "Floorplan: die %s, core %s (%.2f x %.2f um, %.4f mm2)" \
  $::env(DIE_AREA) $::env(CORE_AREA) $core_width $core_height [expr {$core_width * $core_height / 1e6}]]
puts [format "Floorplan: utilization %.2f%%" $utilization]
