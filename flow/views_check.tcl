# Read-back of the abstract and timing models

set views $::env(VIEWS_DIR)
set kit $::env(VIEWS_KIT)
set corners $::env(VIEWS_CORNERS)
set failures 0

# Read each corner's model beside that corner's cells and macros, from slow to fast
source [file join [file dirname [info script]] views_liberty.tcl]
define_corners {*}$corners
foreach corner $corners {
  foreach file [corner_liberty $corner] {
    read_liberty -corner $corner $file
  }
  read_liberty -corner $corner $views/mce_$corner.lib
}

# Read the abstract
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set abstract [expr { [info exists ::env(VIEWS_LEF)] ? $::env(VIEWS_LEF) : "$views/mce.lef" }]
read_lef $abstract
set master [[ord::get_db] findMaster mce]
if { $master eq "NULL" } {
  puts "views: FAIL $abstract holds no macro mce"
  exit 1
}
puts [format "views: abstract mce, %.2f x %.2f um, %d pins" [ord::dbu_to_microns [$master getWidth]] \
  [ord::dbu_to_microns [$master getHeight]] [llength [$master getMTerms]]]

# Confirm the antenna areas of every signal pin as the reader took them. The database gives
# them to no Tcl command here, so write the libraries back and read the block's copy.
set readback $::env(VIEWS_WORK)/readback.lef
file delete {*}[glob -nocomplain [file rootname $readback]*.lef]
write_lef $readback
set copy ""
foreach name [glob -nocomplain [file rootname $readback]*.lef] {
  set file [open $name]
  set text [read $file]
  close $file
  if { [regexp {\nMACRO mce\n} $text] } {
    set copy $text
  }
}
if { $copy eq "" } {
  puts "views: FAIL the reader wrote back no macro mce"
  exit 1
}
set with_gate 0
set with_diffusion 0
set without_diode {}
foreach term [$master getMTerms] {
  if { [$term getSigType] in {POWER GROUND} } continue
  set name [$term getName]
  set start [string first "PIN $name\n" $copy]
  set end [string first "END $name\n" $copy $start]
  set pin [string range $copy $start $end]
  set gate [regexp -inline {ANTENNAGATEAREA ([0-9.eE+-]+)} $pin]
  set diffusion [regexp -inline {ANTENNADIFFAREA ([0-9.eE+-]+)} $pin]
  set areas($name) [list [expr { [llength $gate] ? [lindex $gate 1] : 0 }] [expr { [llength $diffusion] ? [lindex $diffusion 1] : 0 }]]
  if { [llength $gate] } {
    incr with_gate
  }
  if { [llength $diffusion] } {
    incr with_diffusion
  } elseif { [$term getIoType] eq "INPUT" } {
    lappend without_diode $name
  }
  if { $start < 0 || ([$term getIoType] eq "INPUT" && ![llength $gate]) || ([$term getIoType] eq "OUTPUT" && ![llength $diffusion]) } {
    puts "views: FAIL pin $name of mce.lef has no antenna area for its direction"
    incr failures
  }
}
foreach name {bm_cmd_valid {bm_cmd_data[0]} bm_cmd_ready fmt_wr_data[0]} {
  lassign $areas($name) gate diffusion
  puts [format "views: mce.lef pin %-16s %-6s gate area %.4f um2, diffusion area %.4f um2" $name \
    [[$master findMTerm $name] getIoType] $gate $diffusion]
}
puts "views: mce.lef gives a gate area on $with_gate pins and a diffusion area on $with_diffusion pins"

# Require a diode's diffusion area on every input, clocks included. The chip's antenna check
# reads no partial metal area, so without a diode it misses the block's share of the ratio.
if { [llength $without_diode] } {
  puts "views: FAIL [llength $without_diode] inputs of mce.lef have no diffusion area: [join [lrange $without_diode 0 5] {, }]"
  incr failures
}

# Match the abstract's signal and clock pins to each model's pins
set signal_pins {}
foreach term [$master getMTerms] {
  if { [$term getSigType] ni {POWER GROUND} } {
    lappend signal_pins [$term getName]
  }
}
foreach corner $corners {
  set model_bits 0
  foreach pin [get_lib_pins mce_$corner/mce/*] {
    if { ![$pin is_bus] } {
      incr model_bits
    }
  }
  set missing [lmap name $signal_pins {
    if { [llength [get_lib_pins -quiet mce_$corner/mce/$name]] } continue
    set name
  }]
  if { $model_bits != [llength $signal_pins] || [llength $missing] } {
    puts "views: FAIL mce_$corner.lib has $model_bits pins for [llength $signal_pins] pins of the abstract,\
      and lacks [llength $missing] of them: [lrange $missing 0 4]"
    incr failures
  }
}

# Wrap the block in a small top, with a few ports of each interface
set top_file $::env(VIEWS_WORK)/mce_top.v
set file [open $top_file w]
puts $file {module mce_top (core_clk, chan_clk, bm_cmd_valid, bm_cmd_data, bm_cmd_ready, bm_cpl_data,
  fmt_rd_data, fmt_wr_data);
  input core_clk;
  input chan_clk;
  input bm_cmd_valid;
  input [63:0] bm_cmd_data;
  output bm_cmd_ready;
  output [63:0] bm_cpl_data;
  input [31:0] fmt_rd_data;
  output [31:0] fmt_wr_data;
  mce u_mce (.core_clk(core_clk), .chan_clk(chan_clk), .bm_cmd_valid(bm_cmd_valid),
    .bm_cmd_data(bm_cmd_data), .bm_cmd_ready(bm_cmd_ready), .bm_cpl_data(bm_cpl_data),
    .fmt_rd_data(fmt_rd_data), .fmt_wr_data(fmt_wr_data));
endmodule}
close $file
read_verilog $top_file
link_design mce_top

# Read the grade's clock periods from the hand-off functional constraints
set file [open $views/mce_func.sdc]
set handoff_sdc [read $file]
close $file
foreach clock {core_clk chan_clk} {
  if { ![regexp -line "^create_clock -name $clock -period (\[0-9.\]+) " $handoff_sdc -> period($clock)] } {
    puts "views: FAIL mce_func.sdc creates no clock $clock with a period"
    exit 1
  }
  puts "views: $clock period $period($clock) ns, from mce_func.sdc"
}

# Time the ports from the edge at the block's clock pins, with outputs loaded as the budgets assume
create_clock -name core_clk -period $period(core_clk) [get_ports core_clk]
create_clock -name chan_clk -period $period(chan_clk) [get_ports chan_clk]
set_propagated_clock [all_clocks]
set core_inputs [get_ports {bm_cmd_valid bm_cmd_data[*]}]
set chan_inputs [get_ports {fmt_rd_data[*]}]
set_input_delay 0.0 -clock core_clk $core_inputs
set_input_delay 0.0 -clock chan_clk $chan_inputs
set_input_transition 0.0 [concat $core_inputs $chan_inputs]
set_output_delay 0.0 -clock core_clk [get_ports {bm_cmd_ready bm_cpl_data[*]}]
set_output_delay 0.0 -clock chan_clk [get_ports {fmt_wr_data[*]}]
set_load 0.020 [all_outputs]

# Read the setup and hold of inputs and the clock to output of outputs at every corner
proc port_figure { endpoint side corner kind } {
  set ends [find_timing_paths -to $endpoint -path_delay $side -corner $corner]
  if { [llength $ends] != 1 } {
    return ""
  }
  set end [lindex $ends 0]
  return [sta::time_sta_ui [expr { $kind eq "margin" ? [$end margin] : [$end data_arrival_time] }]]
}

set figures {
  {bm_cmd_valid} u_mce/bm_cmd_valid {setup max margin} {hold min margin}
  {bm_cmd_data[0]} {u_mce/bm_cmd_data[0]} {setup max margin} {hold min margin}
  {fmt_rd_data[0]} {u_mce/fmt_rd_data[0]} {setup max margin} {hold min margin}
  {bm_cmd_ready} bm_cmd_ready {late_output max arrival} {early_output min arrival}
  {bm_cpl_data[0]} {bm_cpl_data[0]} {late_output max arrival} {early_output min arrival}
  {fmt_wr_data[0]} {fmt_wr_data[0]} {late_output max arrival} {early_output min arrival}
}
puts [format "views: %-16s %-13s %s" port figure [join [lmap corner $corners { format %16s $corner }]]]
foreach {port endpoint first second} $figures {
  foreach figure [list $first $second] {
    lassign $figure name side kind
    set values {}
    foreach corner $corners {
      set value [port_figure $endpoint $side $corner $kind]
      if { $value eq "" } {
        puts "views: FAIL no $side path to $endpoint at $corner"
        incr failures
        set value 0
      }
      lappend values $value
    }
    puts [format "views: %-16s %-13s %s" $port $name [join [lmap value $values { format "%13.3f ns" $value }]]]

    # A fast model with the slow corner's clock to output hides hold misses at the top
    if { $kind eq "arrival" && !([lindex $values 2] < [lindex $values 1] && [lindex $values 1] < [lindex $values 0]) } {
      puts "views: FAIL $name of $port does not fall from slow to typical to fast"
      incr failures
    }
  }
}

# Show one path into the block and one out of it at the slow and fast corners
foreach corner [list [lindex $corners 0] [lindex $corners end]] {
  report_checks -corner $corner -to {u_mce/bm_cmd_data[0]} -format full_clock
  report_checks -corner $corner -to {bm_cpl_data[0]} -format full_clock
}

if { $failures } {
  puts "views: FAIL $failures faults in the abstract and models"
  exit 1
}
puts "views: PASS the abstract and the models of [join $corners {, }] read back"
