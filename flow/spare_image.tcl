# Layout picture with the spare groups marked

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width 1200
set scale [expr { double($width) / [$die dx] }]
set height [expr { round([$die dy] * $scale) }]

# Find each group's box from its cells
set boxes [dict create]
foreach inst [$block getInsts] {
  if { ![regexp {^spare_(g[0-9]+)_} [$inst getName] -> group] } {
    continue
  }
  set box [$inst getBBox]
  set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if { [dict exists $boxes $group] } {
    lassign [dict get $boxes $group] x0 y0 x1 y1
    set entry [list [expr { min($x0, [$box xMin]) }] [expr { min($y0, [$box yMin]) }] \
      [expr { max($x1, [$box xMax]) }] [expr { max($y1, [$box yMax]) }]]
  }
  dict set boxes $group $entry
}
if { [dict size $boxes] == 0 } {
  puts "spare_image: FAIL no spare cell in $::env(DEF_FILE)"
  exit 1
}

# Write a rectangle for each group in the picture's pixels, at least 6 pixels wide
set channel [open $::env(MARKS_FILE) w]
dict for {group box} $boxes {
  lassign $box x0 y0 x1 y1
  set left [expr { ($x0 - [$die xMin]) * $scale }]
  set right [expr { max(($x1 - [$die xMin]) * $scale, $left + 6) }]
  set top [expr { $height - ($y1 - [$die yMin]) * $scale }]
  set bottom [expr { max($height - ($y0 - [$die yMin]) * $scale, $top + 6) }]
  puts $channel [format "rectangle %.0f,%.0f %.0f,%.0f" $left $top $right $bottom]
}
close $channel
puts "spare_image: [dict size $boxes] groups marked in $::env(MARKS_FILE)"

# Draw the die without the nets, so that the marks stand out
save_image -width $width -area [list [expr { double([$die xMin]) / $units }] [expr { double([$die yMin]) / $units }] \
  [expr { double([$die xMax]) / $units }] [expr { double([$die yMax]) / $units }]] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} $::env(IMAGE_FILE)
