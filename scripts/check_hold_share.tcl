# Hold buffer share

set share_limit 8.0

if { ![info exists ::env(HOLD_DATABASE)] || ![file readable $::env(HOLD_DATABASE)] } {
  puts "check_hold_share: FAIL no readable database in HOLD_DATABASE"
  exit 1
}
read_db $::env(HOLD_DATABASE)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
puts "check_hold_share: read $::env(HOLD_DATABASE)"

# Sum the standard-cell area and the area of hold buffers and delay cells
#
# The hold repair names every cell it inserts hold<N>, whatever its type, and a
# delay cell counts wherever it stands. Fill, decap, antenna and tap cells carry
# no logic and stay out of the standard-cell area, which makes the share larger.
#
# Spare cells carry no logic until a fix uses one, so they stay out of the standard-cell
# area too, and the share is also given with them in.
set cell_area 0.0
set spare_area 0.0
set hold_area 0.0
set cells 0
set spares 0
set hold_cells 0
set by_master {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] != "CORE" } {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if { [string match spare_* [$inst getName]] } {
    set spare_area [expr {$spare_area + $area}]
    incr spares
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if { [regexp {^hold[0-9]+$} [$inst getName]] || [string match sg13g2_dlygate* [$master getName]] } {
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells
    dict incr by_master [$master getName]
  }
}
if { $cells == 0 } {
  puts "check_hold_share: FAIL no standard cell in the database"
  exit 1
}

# Report the share by cell type and judge it
foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $by_master] {
  puts "check_hold_share: $count $name"
}
set share [expr {100.0 * $hold_area / $cell_area}]
if { $spares } {
  puts [format "check_hold_share: %d spare cells, %.0f um2, left out; with them in, the share is %.2f%%" $spares $spare_area \
    [expr {100.0 * $hold_area / ($cell_area + $spare_area)}]]
}
set passed [expr {$share < $share_limit}]
puts [format "check_hold_share: %s %d hold buffers and delay cells, %.0f um2 of %.0f um2 in %d standard cells, %.2f%%, limit under %.1f%%" \
  [expr {$passed ? "PASS" : "FAIL"}] $hold_cells $hold_area $cell_area $cells $share $share_limit]
exit [expr {!$passed}]
