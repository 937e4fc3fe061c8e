# Four-state reset simulation

source [file join [file dirname [info script]] simulation.tcl]

if { [llength $argv] < 2 } {
  puts "four_state: FAIL usage: four_state.tcl FOLDER DESIGN_FILE..."
  exit 1
}
set files [lassign $argv folder]

# Run the bench from unknown registers and SRAMs
puts "four_state: [llength $files] design files into $folder"
simulate four_state $folder [concat $files [list tests/four_state_tb.sv]] {}
