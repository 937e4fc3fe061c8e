# Synthesis of mce

# Take the folder, the sources and any -G parameter from the command line
set out [lindex $argv 0]
set files {}
set parameters {}
set words [lrange $argv 1 end]
while {[llength $words]} {
    set words [lassign $words word]
    if {$word eq "-G"} {
        set words [lassign $words value]
        lappend parameters -parameter $value
    } else {
        lappend files $word
    }
}
puts "synth: [llength $files] sources into $out, parameters {$parameters}"

# Pin the threads
set_thread_count 4

# Read the slow corner, macros last. A grade may name its own cell Liberty.
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
if {[info exists env(SYNTH_CELL_LIBERTY)] && $env(SYNTH_CELL_LIBERTY) ne ""} {
    set cell_liberty $env(SYNTH_CELL_LIBERTY)
}
puts "synth: cell Liberty $cell_liberty"
read_liberty $cell_liberty
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# Take wires from the technology, not from a wire load model
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Keep every register under its own name and polarity, so that sign-off can pair it with the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the design
read_rtl -top mce {*}$parameters {*}$files

# Read the functional constraints, which source the sign-off helper. A grade may name its own.
set sdc constraints/mce_func.sdc
if {[info exists env(SYNTH_SDC)] && $env(SYNTH_SDC) ne ""} {
    set sdc $env(SYNTH_SDC)
}
puts "synth: constraints $sdc"
read_sdc -read_dir /opt/signoff $sdc

# Keep the clock muxes and clock gates that the wrappers place
set kit_cells [get_cells -filter "ref_name =~ sg13g2_*"]
puts "synth: keeping [llength $kit_cells] placed kit cells"
set_dont_touch $kit_cells

# Synthesize
synthesize -stages $out/stages
report_results
report_checks -path_count 5

# Count cells, buffers apart
set cells 0
set area 0.0
set buffers 0
set buffer_area 0.0
set ties 0
set macros 0
foreach cell [get_cells *] {
    if {[get_property $cell is_macro]} {
        incr macros
        continue
    }
    incr cells
    set cell_area [get_property $cell area]
    set area [expr {$area + $cell_area}]
    if {[get_property $cell is_buffer]} {
        incr buffers
        set buffer_area [expr {$buffer_area + $cell_area}]
    } elseif {[string match sg13g2_tie* [get_property $cell ref_name]]} {
        incr ties
    }
}
set registers 0
foreach cell [all_registers -cells] {
    if {![get_property $cell is_macro]} {
        incr registers
    }
}
set counts [open $out/cells.txt w]
puts $counts "figure\tvalue"
puts $counts "standard_cells\t$cells"
puts $counts "buffers\t$buffers"
puts $counts "ties\t$ties"
puts $counts "logic_cells\t[expr {$cells - $buffers - $ties}]"
puts $counts "registers\t$registers"
puts $counts "macros\t$macros"
puts $counts "area_um2\t[format %.1f $area]"
puts $counts "area_without_buffers_um2\t[format %.1f [expr {$area - $buffer_area}]]"
close $counts
puts "synth: $cells standard cells, $buffers buffers, $registers registers, $macros macros"

# Write the netlist and the cell usage
write_netlist $out/mce.v
report_cell_usage
