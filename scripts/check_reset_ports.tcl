# Reset paths to the ports

foreach variable {RESET_DATABASE RESET_SPEF RESET_SDC RESET_LIBERTY} {
  if { ![info exists ::env($variable)] || $::env($variable) eq "" } {
    puts "check_reset_ports: FAIL $variable is not set"
    exit 1
  }
}
foreach file [concat $::env(RESET_DATABASE) $::env(RESET_SPEF) $::env(RESET_SDC) $::env(RESET_LIBERTY)] {
  if { ![file readable $file] } {
    puts "check_reset_ports: FAIL cannot read $file"
    exit 1
  }
}

# Load the final database at the slow corner in the functional mode
foreach liberty $::env(RESET_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(RESET_DATABASE)
read_sdc $::env(RESET_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESET_SPEF)
puts "check_reset_ports: read $::env(RESET_DATABASE) with $::env(RESET_SPEF)"

# Time the arcs from asynchronous set and clear pins to register outputs, which the
# timer leaves out by default, so that a reset's assertion through a register's clear
# pin shows as a path
set ::sta_preset_clear_arcs_enabled 1

set synchronizers [get_cells u_resets.*]
set outputs [get_ports -filter "direction == output" {bm_* fmt_*}]
if { [llength $synchronizers] == 0 || [llength $outputs] == 0 } {
  puts "check_reset_ports: FAIL found [llength $synchronizers] synchronizer cells and [llength $outputs] port outputs"
  exit 1
}
puts "check_reset_ports: [llength $synchronizers] cells of the reset and flush synchronizers, [llength $outputs] outputs"

# Show that the timer follows clear arcs: the synchronizers reach register data pins
# through the clear pins of the logic they reset
set clear_pins [get_pins -hierarchical -filter "name == RESET_B"]
set through_clears [find_timing_paths -from $synchronizers -through $clear_pins -to [all_registers -data_pins] \
  -path_delay max -group_path_count 1 -endpoint_path_count 1]
if { [llength $through_clears] == 0 } {
  puts "check_reset_ports: FAIL no path through a clear pin of [llength $clear_pins] was found, so clear arcs are not timed"
  exit 1
}
puts "check_reset_ports: clear arcs timed, [llength $clear_pins] clear pins"

# Find every path from a synchronizer to a port output. Each port register clears
# through its data input, so no such path may exist.
set paths [find_timing_paths -from $synchronizers -to $outputs -path_delay max -group_path_count 10000 \
  -endpoint_path_count 1]
foreach path [lrange $paths 0 19] {
  puts [format "check_reset_ports: %s reached from %s, slack %+.3f ns" [get_full_name [get_property $path endpoint]] \
    [get_full_name [get_property [get_property $path startpoint] instance]] [get_property $path slack]]
}
if { [llength $paths] } {
  puts "check_reset_ports: FAIL a reset or flush synchronizer reaches [llength $paths] outputs through asynchronous pins"
  exit 1
}
puts "check_reset_ports: PASS no reset or flush synchronizer reaches a bm_ or fmt_ output"
