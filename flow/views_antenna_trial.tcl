# Chip-side antenna trial of the abstract

set kit $::env(VIEWS_KIT)
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $::env(VIEWS_DIR)/mce.lef

# Place the block in an empty top
set db [ord::get_db]
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip trial]
$block setDieArea [odb::new_Rect 0 0 4000000 2000000]
set inst [odb::dbInst_create $block [$db findMaster mce] u_mce]
$inst setOrigin 100000 100000
$inst setPlacementStatus FIRM

# Draw a straight wire north from each named pin, on the pin's layer, with no other load.
# A wire that ends on the pin alone is the worst case for the pin's gate.
foreach {pin length} $::env(VIEWS_TRIAL_WIRES) {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    puts "views: FAIL mce.lef has no pin $pin"
    exit 1
  }
  set net [odb::dbNet_create $block wire_$pin]
  $iterm connect $net
  set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
  set layer [$shape getTechLayer]
  set x [expr { 100000 + ([$shape xMin] + [$shape xMax]) / 2 }]
  set y [expr { 100000 + [$shape yMin] + 100 }]
  set encoder [odb::new_dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $layer ROUTED
  $encoder addPoint $x $y
  $encoder addPoint $x [expr { $y + round($length * 1000) }]
  $encoder end
  puts "views: trial wire of $length um on [$layer getName] into $pin"
}

# Check the top's wires against the pins' antenna areas
check_antennas -verbose -report_file $::env(VIEWS_TRIAL_REPORT)
