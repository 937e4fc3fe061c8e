# Layout picture without nets, to be marked by scripts/fix_marks.py or scripts/gate_marks.py

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Draw the die, or the area that IMAGE_AREA gives in um, without the nets, so that the marks stand out
set area [list [expr { double([$die xMin]) / $units }] [expr { double([$die yMin]) / $units }] \
  [expr { double([$die xMax]) / $units }] [expr { double([$die yMax]) / $units }]]
if { [info exists ::env(IMAGE_AREA)] && $::env(IMAGE_AREA) ne "" } {
  set area $::env(IMAGE_AREA)
}
save_image -width $::env(IMAGE_WIDTH) -area $area \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} $::env(IMAGE_FILE)
puts "fix_image: wrote $::env(IMAGE_FILE)"
