# Read-back of the netlist and parasitics, with the block's own constraints

set views $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
source [file join [file dirname [info script]] views_liberty.tcl]

# Read the cells and macros of this corner
set kit $::env(VIEWS_KIT)
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $::env(VIEWS_MACROS) {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
foreach file [corner_liberty $corner] {
  read_liberty $file
}

# Link the netlist and annotate it
read_verilog $views/mce.v
link_design mce
read_spef $views/mce_$corner.spef
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if { ![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation \
       -> unannotated listed partial] } {
  puts "views: FAIL cannot read the annotation report of mce_$corner.spef"
  exit 1
}

# Count only drivers with loads, since the unused outputs of the macros drive no wire
set loaded 0
foreach name $listed {
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if { $net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] } {
    incr loaded
  }
}
if { $loaded || $partial } {
  puts "views: FAIL mce_$corner.spef leaves $loaded loaded drivers unannotated and $partial in part"
  exit 1
}
puts "views: $corner: every loaded driver of mce.v is annotated by mce_$corner.spef,\
  [expr { $unannotated - $loaded }] unloaded outputs are not"

# Time the mode with the block's own constraints
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
with_output_to_variable setup_check { check_setup -unconstrained_endpoints }
set unconstrained 0
regexp {There are (\d+) unconstrained endpoints} $setup_check -> unconstrained
puts [format "views: %s, %s: worst setup slack %.3f ns, worst hold slack %.3f ns, %d unconstrained endpoints" \
  $corner $mode [sta::worst_slack -max] [sta::worst_slack -min] $unconstrained]
report_checks -path_delay min_max -group_path_count 1

# Write the worst paths, which the comparison with sign-off reports
source [file join [file dirname [info script]] views_worst.tcl]
write_worst_paths $::env(VIEWS_WORST) "$corner, $mode, block constraints"

# Write the mean clock arrivals and the slack through every port that is not a clock source
set table [open $::env(VIEWS_PORTS) w]
set clock_ports {}
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  lappend clock_ports {*}[lmap source [get_property $clock sources] { get_full_name $source }]
  set mean [mean_clock_arrival $name]
  set reference [get_full_name [lindex [at_mean_arrival $name] 3]]
  puts $table "arrival\t$name\t$mean\t$reference"
  puts [format "views: %s, %s: mean arrival of %s at its registers %.3f ns, nearest %s" $corner $mode $name $mean $reference]
}
puts $table "worst\tdesign\t[sta::worst_slack -max]\t[sta::worst_slack -min]"
set count 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if { $name in $clock_ports } continue
  puts $table "port\t$name\t[get_property $port slack_max]\t[get_property $port slack_min]"
  incr count
}
close $table
puts "views: $corner, $mode: $count port slacks written to $::env(VIEWS_PORTS)"

# Trace each scan chain from its input port through buffers and inverters
proc chain_loads { net } {
  set found {}
  set nets [list $net]
  while { [llength $nets] } {
    set nets [lassign $nets net]
    foreach term [$net getBTerms] {
      if { [string match scan_out* [$term getName]] } {
        lappend found [$term getName]
      }
    }
    foreach term [$net getITerms] {
      if { ![$term isInputSignal] } continue
      set instance [$term getInst]
      if { [[$term getMTerm] getName] eq "SCD" } {
        lappend found $instance
      } elseif { [regexp {^sg13g2_(buf|inv|dlygate)} [[$instance getMaster] getName]] } {
        foreach output [$instance getITerms] {
          if { [$output isOutputSignal] } {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

if { $mode eq "shift" } {
  set block [ord::get_db_block]
  set chains [llength [get_ports {scan_in[*]}]]
  for { set chain 0 } { $chain < $chains } { incr chain } {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    while 1 {
      set found [chain_loads $net]
      if { [llength $found] != 1 } {
        puts "views: FAIL chain $chain reaches [llength $found] scan inputs or ports after $length flops"
        exit 1
      }
      set next [lindex $found 0]
      if { [string match scan_out* $next] } break
      if { [info exists seen($next)] } {
        puts "views: FAIL chain $chain runs into a loop at [$next getName]"
        exit 1
      }
      set seen($next) $chain
      incr length
      set net [[$next findITerm Q] getNet]
    }
    if { $next ne "scan_out\[$chain\]" } {
      puts "views: FAIL chain $chain ends at $next"
      exit 1
    }
    puts "views: chain $chain, $length flops from scan_in\[$chain\] to scan_out\[$chain\]"
  }
}
