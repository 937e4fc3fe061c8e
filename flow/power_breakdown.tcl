# Power of every instance

set role $::env(POWER_ROLE)
set table_file $::env(POWER_TABLE)
set_thread_count $::env(POWER_THREADS)

# Read the views
foreach lef $::env(POWER_LEFS) { read_lef $lef }
foreach liberty $::env(POWER_LIBERTY) { read_liberty $liberty }
read_def $::env(POWER_DEF)
set_cmd_units -time ns -capacitance pF -resistance kOhm

# Read the parasitics and the mode's constraints. The leakage session needs neither, since
# leakage depends only on the pin states.
if {$role eq "full"} {
  read_spef $::env(POWER_SPEF)
  source $::env(POWER_SDC)
  foreach clock [all_clocks] { set_propagated_clock $clock }
}

# Read the workload activity
# Each entry is a pin or port with its transition rate in 1/s and its duty. The lines after the
# entries apply them in the run that wrote the file and are not executed here.
set activity [dict create]
set source [open $::env(POWER_ACTIVITY)]
set line_number 0
set entries_ended 0
while {[gets $source line] >= 0} {
  incr line_number
  if {$entries_ended || [string trim $line] eq ""} continue
  if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name rate duty]} {
    dict set activity [subst -nocommands -novariables $name] [list $rate $duty]
  } elseif {[string match "foreach *" $line]} {
    set entries_ended 1
  } else {
    error "unparsed activity line $line_number: $line"
  }
}
close $source
puts "power: [dict size $activity] activity entries"

# Apply the activity to pins and input ports
# The rates go in as transitions per second, the timer's own unit.
proc plain_name {object} { string map {\\ {} / .} [get_full_name $object] }
set applied 0
foreach pin [get_pins -hierarchical *] {
  set name [plain_name $pin]
  if {[dict exists $activity $name]} {
    sta::set_power_pin_activity $pin {*}[dict get $activity $name]
    incr applied
  }
}
set clock_sources {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] { lappend clock_sources [get_full_name $port] }
}
set clock_ports {}
foreach port [get_ports *] {
  set name [plain_name $port]
  if {![dict exists $activity $name] || [get_property $port direction] ne "input"} continue
  lassign [dict get $activity $name] rate duty
  if {[get_full_name $port] in $clock_sources} {
    # A clock port takes its rate from the clock's period, so compare the two.
    lappend clock_ports $name $rate
    continue
  }
  set_power_activity -input_ports $port -density [expr {$rate * 1e-9}] -duty $duty
  incr applied
}
puts "power: activity applied to $applied pins and ports"

# List signal pins left without the workload's activity
set instances [sta::network_leaf_instances]
set unannotated [dict create]
set left [open $table_file.unannotated w]
foreach inst $instances {
  set pins [$inst pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin net] eq "NULL"} continue
    set origin [lindex [get_property $pin activity] 2]
    if {$origin ne "user"} {
      puts $left "[plain_name $pin] [get_property $inst ref_name] $origin"
      dict incr unannotated $origin
    }
  }
  $pins finish
}
close $left
puts "power: [tcl::mathop::+ 0 {*}[dict values $unannotated]] connected pins without workload activity"

set table [open $table_file w]
puts $table "# role $role"
puts $table "# activity_entries [dict size $activity]"
puts $table "# unannotated_pins [tcl::mathop::+ 0 {*}[dict values $unannotated]]"
dict for {origin pins} $unannotated { puts $table "# unannotated_origin $origin $pins" }

# Write leakage only at the second corner
if {$role eq "leakage"} {
  puts $table "instance\tcell\tleakage_w"
  foreach inst $instances {
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
    puts $table "[string map {\\ {}} [get_full_name $inst]]\t[get_property $inst ref_name]\t$leakage"
  }
  close $table
  puts "power: leakage table $table_file"
  exit 0
}

# Note the clocks
foreach clock [all_clocks] {
  puts $table "# clock [get_name $clock] [get_property $clock period]"
}
foreach {name rate} $clock_ports {
  puts $table "# clock_port $name $rate"
}

# Collect registers and clock gates
set clock_gate_cells {sg13g2_slgcp_1 sg13g2_lgcp_1}
set registers [dict create]
foreach inst [all_registers -cells] { dict set registers [get_full_name $inst] 1 }

# Follow a clock pin back through buffers and inverters to the cell that drives it
proc net_driver {net} {
  set pins [$net pin_iterator]
  set driver ""
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[sta::pin_direction $pin] eq "output" && ![$pin is_top_level_port]} { set driver $pin }
  }
  $pins finish
  return $driver
}
proc clock_source {pin} {
  global clock_gate_cells
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$pin net]
    if {$net eq "NULL"} { return "none" }
    set driver [net_driver $net]
    if {$driver eq ""} { return "port" }
    set inst [$driver instance]
    set master [get_property $inst ref_name]
    if {$master in $clock_gate_cells} { return "gate" }
    if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} { return $master }
    set pin [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]
  }
  return "deep"
}

# Note the ports on each net
set input_ports [dict create]
set output_ports [dict create]
foreach port [[ord::get_db_block] getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$port getSigType] ne "SIGNAL"} continue
  set net_name [$net getName]
  if {[$port getIoType] eq "INPUT"} { dict lappend input_ports $net_name "port:[$port getName]" }
  if {[$port getIoType] eq "OUTPUT"} { dict lappend output_ports $net_name "port:[$port getName]" }
}

# Write each instance with its loads and drivers
puts $table [join {instance cell kind clock_out internal_w switching_w leakage_w total_w clock gated q_rate loads drivers} \t]
set count 0
foreach inst $instances {
  set name [string map {\\ {}} [get_full_name $inst]]
  set master [get_property $inst ref_name]
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
  set loads {}
  set drivers {}
  set clock_out 0
  set clock -
  set gated -
  set q_rate -
  set clock_pin ""
  set signal_pins 0
  set pins [$inst pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    set net [$pin net]
    if {$net eq "NULL"} continue
    incr signal_pins
    set output [expr {[sta::pin_direction $pin] eq "output"}]
    if {$output && [sta::is_clock $pin]} { set clock_out 1 }
    if {[$pin port_name] in {CLK GATE GATE_N}} { set clock_pin $pin }
    set others [$net pin_iterator]
    while {[$others has_next]} {
      set other [$others next]
      if {$other eq $pin} continue
      set other_output [expr {[sta::pin_direction $other] eq "output"}]
      set other_name [string map {\\ {}} [get_full_name [$other instance]]]
      if {$output && !$other_output} { lappend loads $other_name }
      if {!$output && $other_output} { lappend drivers $other_name }
    }
    $others finish
    set net_name [[sta::sta_to_db_net $net] getName]
    if {$output && [dict exists $output_ports $net_name]} { lappend loads {*}[dict get $output_ports $net_name] }
    if {!$output && [dict exists $input_ports $net_name]} { lappend drivers {*}[dict get $input_ports $net_name] }
  }
  $pins finish

  # Classify the instance
  if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
    set kind macro
  } elseif {$master in $clock_gate_cells} {
    set kind clock_gate
  } elseif {[dict exists $registers [get_full_name $inst]]} {
    set kind register
  } elseif {$signal_pins == 0} {
    set kind physical
  } else {
    set kind cell
  }

  # Find the clock, gating and load rate of a register
  if {$kind eq "register"} {
    if {$clock_pin eq ""} { error "register $name has no clock pin" }
    set clocks [get_property $clock_pin clocks]
    set clock [expr {[llength $clocks] ? [get_name [lindex $clocks 0]] : "none"}]
    set gated [clock_source $clock_pin]
    set q_name "$name.Q"
    set q_rate [expr {[dict exists $activity $q_name] ? [lindex [dict get $activity $q_name] 0] : "none"}]
  }

  puts $table [join [list $name $master $kind $clock_out $internal $switching $leakage $total $clock $gated $q_rate \
    [join [lsort -unique $loads] " "] [join [lsort -unique $drivers] " "]] \t]
  incr count
  if {$count % 50000 == 0} { puts "power: $count instances written" }
}
close $table
puts "power: $count instances in $table_file"
