# Floorplan and scan check

set utilization_target 53.0
set utilization_tolerance 0.5
set chain_count 8
set failures 0
set checks 0

# Report one verdict
proc verdict { name passed detail } {
  global failures checks
  incr checks
  if { $passed } {
    puts "check_floorplan: PASS $name: $detail"
  } else {
    incr failures
    puts "check_floorplan: FAIL $name: $detail"
  }
}

# Run one check, failing it if it cannot run
proc check { name body } {
  if { [catch { uplevel 1 $body } message] } {
    verdict $name 0 "could not run: $message"
  }
}

# Read the placed design
foreach variable {TECH_LEF SC_LEF ADDITIONAL_LEFS RESULTS_DIR SDC_FILE CHECK_DEF MAX_ROUTING_LAYER MACRO_PLACE_HALO} {
  if { ![info exists ::env($variable)] } {
    puts "check_floorplan: FAIL setup: $variable is not set"
    exit 1
  }
}
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
puts "check_floorplan: read $::env(CHECK_DEF)"

# Sort the macros into the map banks and the crossing macros
set banks {}
set fifos {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    RM_IHPSG13_1P_512x64_c2_bm_bist { lappend banks $inst }
    RM_IHPSG13_2P_512x32_c2_bm_bist { lappend fifos $inst }
  }
}

# Find a layer's routing level
proc level { name } {
  set layer [[[ord::get_db] getTech] findLayer $name]
  if { $layer == "NULL" } {
    error "no layer $name"
  }
  return [$layer getRoutingLevel]
}
set top_level [level Metal5]

# Check the flow's settings: signals up to Metal5, pins on signal layers
check settings {
  set layers [concat $::env(IO_PLACER_V) $::env(IO_PLACER_H)]
  set high {}
  foreach name $layers {
    if { [level $name] > $top_level } {
      lappend high $name
    }
  }
  verdict settings [expr {$::env(MAX_ROUTING_LAYER) == "Metal5" && $high == {}}] \
    "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER), pin layers $layers"
  if { [info exists ::env(CORE_UTILIZATION)] } {
    verdict settings [expr {$::env(CORE_UTILIZATION) == $utilization_target}] \
      "CORE_UTILIZATION $::env(CORE_UTILIZATION), target $utilization_target"
  }
}

# Check the utilization at the floorplan: synthesized cells and macros over the core
check utilization {
  set netlist [file join $::env(RESULTS_DIR) 1_2_yosys.v]
  set file [open $netlist]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  while { [gets $file line] >= 0 } {
    if { ![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\S+\s*\($} $line -> name] } {
      continue
    }
    set master [$db findMaster $name]
    if { $master == "NULL" } {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if { [$master isBlock] } {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  close $file
  if { $cells == 0 } {
    error "no cells read from $netlist"
  }
  set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set ratio [expr {double([$core dx]) / [$core dy]}]
  verdict utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
    [format "%.2f%% (%d cells %.0f um2, macros %.0f um2, core %.0f um2), target %.1f%%" \
      $utilization $cells $cell_area $macro_area $core_area $utilization_target]
  verdict outline [expr {$ratio >= 3.5 && $ratio <= 4.5}] \
    [format "core %.2f x %.2f um, %.2f to 1" [expr {[$core dx] / double($units)}] \
      [expr {[$core dy] / double($units)}] $ratio]
}

# Check the macros: map banks along the north edge facing south, crossing
# macros along the south edge facing north
check macros {
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach group [list [list $banks R0 north] [list $fifos MX south]] {
    lassign $group insts orientation edge
    if { [llength $insts] != 4 } {
      verdict macros 0 "[llength $insts] macros for the $edge edge, not 4"
      continue
    }
    foreach inst $insts {
      set box [$inst getBBox]
      set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]
                        && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
      if { $edge == "north" } {
        set flush [expr {[$core yMax] - [$box yMax] < $row_height}]
      } else {
        set flush [expr {[$box yMin] - [$core yMin] < $row_height}]
      }
      set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
      verdict macros [expr {$inside && $flush && $fixed && [$inst getOrient] == $orientation}] \
        "[$inst getName] [$inst getOrient] [$inst getPlacementStatus] on the $edge edge, inside $inside, flush $flush"
    }
  }
  set all [concat $banks $fifos]
  set overlaps 0
  foreach a $all {
    foreach b $all {
      set box_a [$a getBBox]
      set box_b [$b getBBox]
      if { $a != $b && [$box_a xMax] > [$box_b xMin] && [$box_b xMax] > [$box_a xMin]
           && [$box_a yMax] > [$box_b yMin] && [$box_b yMax] > [$box_a yMin] } {
        incr overlaps
      }
    }
  }
  verdict macros [expr {$overlaps == 0}] "[expr {$overlaps / 2}] overlapping pairs"
}

# Check the keep-outs: a placement blockage over each halo, and no cell in it
check keepouts {
  lassign $::env(MACRO_PLACE_HALO) halo_side halo_pins
  set side [expr {round($halo_side * $units)}]
  set pins [expr {round($halo_pins * $units)}]
  foreach inst [concat $banks $fifos] {
    set box [$inst getBBox]
    if { [$inst getOrient] == "R0" } {
      set below $pins
      set above $side
    } else {
      set below $side
      set above $pins
    }
    set halo [list [expr {max([$box xMin] - $side, [$core xMin])}] [expr {max([$box yMin] - $below, [$core yMin])}] \
                   [expr {min([$box xMax] + $side, [$core xMax])}] [expr {min([$box yMax] + $above, [$core yMax])}]]
    lassign $halo x1 y1 x2 y2
    set covered 0
    foreach blockage [$block getBlockages] {
      set keepout [$blockage getBBox]
      if { ![$blockage isSoft] && [$keepout xMin] <= $x1 && [$keepout yMin] <= $y1
           && [$keepout xMax] >= $x2 && [$keepout yMax] >= $y2 } {
        set covered 1
      }
    }
    set intruders 0
    foreach cell [$block getInsts] {
      if { [[$cell getMaster] isBlock] } {
        continue
      }
      set cell_box [$cell getBBox]
      if { [$cell_box xMax] > $x1 && [$cell_box xMin] < $x2 && [$cell_box yMax] > $y1 && [$cell_box yMin] < $y2 } {
        incr intruders
      }
    }
    verdict keepouts [expr {$covered && $intruders == 0}] \
      "[$inst getName]: halo $halo_side um, $halo_pins um on the pin side, blockage $covered, $intruders cells inside"
  }
}

# Find the spans between neighbouring macros
proc spans { insts } {
  set boxes {}
  foreach inst $insts {
    lappend boxes [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
  set boxes [lsort -integer -index 0 $boxes]
  set spans {}
  foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
    lappend spans [list [lindex $left 1] [lindex $right 0]]
  }
  return $spans
}
# Check the pins: buffer-manager ports north between the map banks, formatter
# ports south between the crossing macros, each on a signal layer
check pins {
  set north [spans $banks]
  set south [spans $fifos]
  set centre [lindex $north 1]
  set north_names {core_clk scan_clk core_rst_n scan_mode scan_en scan_in* {scan_out\[[0-6]\]}}
  set south_names {chan_clk chan_rst_n {scan_out\[7\]}}
  set counts {}
  set wrong {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    set where ""
    foreach pattern [concat {bm_*} $north_names] {
      if { [string match $pattern $name] } {
        set where [expr {[string match bm_* $name] ? "north" : "centre"}]
      }
    }
    foreach pattern [concat {fmt_*} $south_names] {
      if { [string match $pattern $name] } {
        set where south
      }
    }
    set pins [$bterm getBPins]
    if { $where == "" || [llength $pins] != 1 } {
      lappend wrong "$name ([llength $pins] pins, no side)"
      continue
    }
    set pin [lindex $pins 0]
    set box [lindex [$pin getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set layer [[$box getTechLayer] getName]
    switch $where {
      north { set ok [expr {[$box yMax] == [$die yMax]}]; set allowed $north }
      centre { set ok [expr {[$box yMax] == [$die yMax]}]; set allowed [list $centre] }
      south { set ok [expr {[$box yMin] == [$die yMin]}]; set allowed $south }
    }
    set between 0
    foreach span $allowed {
      if { $x > [lindex $span 0] && $x < [lindex $span 1] } {
        set between 1
      }
    }
    if { !$ok || !$between || [level $layer] > $top_level } {
      lappend wrong "$name at [expr {$x / double($units)}] um on $layer"
    }
    dict incr counts $where
  }
  verdict pins [expr {$wrong == {}}] "$counts; misplaced: [llength $wrong] [lrange $wrong 0 9]"
}

# Check the layers: supply pins on TopMetal1, nothing on TopMetal2, no signal above Metal5
check layers {
  set top2 0
  set supply_pins {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if { ![$wire isVia] && [[$wire getTechLayer] getName] == "TopMetal2" } {
          incr top2
        }
      }
    }
    if { [$net getSigType] in {POWER GROUND} } {
      foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
          foreach box [$pin getBoxes] {
            dict incr supply_pins [[$box getTechLayer] getName]
          }
        }
      }
    }
  }
  # Count the routed signal wires above Metal5 in the DEF's nets, where the layout is routed
  set high_signal 0
  set routed 0
  foreach net [$block getNets] {
    if { [$net getSigType] ni {POWER GROUND} && [$net getWire] != "NULL" } {
      set routed 1
      break
    }
  }
  if { $routed } {
    set file [open $::env(CHECK_DEF)]
    set text [read $file]
    close $file
    if { ![regexp {\nNETS \d+ ;(.*?)\nEND NETS} $text -> nets] } {
      error "no NETS section in $::env(CHECK_DEF)"
    }
    foreach {- layer} [regexp -all -inline {(?:ROUTED|NEW) (\S+)} $nets] {
      if { [level $layer] > $top_level } {
        incr high_signal
      }
    }
  }
  verdict layers [expr {$top2 == 0 && [dict keys $supply_pins] == {TopMetal1} && $high_signal == 0}] \
    "supply pin shapes $supply_pins, TopMetal2 shapes $top2, signal shapes above Metal5 $high_signal"
}

# Find the pin that drives a net
proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# Follow a net through buffers, inverters and delay cells to the pins that it reaches
proc reached { net } {
  set pins {}
  set ports {}
  set todo [list $net]
  while { $todo != {} } {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if { [regexp {^sg13g2_(buf_[0-9]+|inv_[0-9]+|dlygate4sd[1-3]_1)$} [$master getName]] } {
        set out [[$iterm getInst] findITerm [expr {[string match *inv* [$master getName]] ? "Y" : "X"}]]
        if { [$out getNet] != "NULL" } {
          lappend todo [$out getNet]
        }
      } else {
        lappend pins $iterm
      }
    }
  }
  return [list $pins $ports]
}

# Find the port at the root of a clock pin
proc clock_root { iterm } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if { $driver == "" } {
      return ""
    }
    set inst [$driver getInst]
    set iterm ""
    foreach input {CLK A0 A} {
      if { [$inst findITerm $input] != "NULL" } {
        set iterm [$inst findITerm $input]
        break
      }
    }
    if { $iterm == "" } {
      return ""
    }
  }
  return ""
}

# Read the spares that a metal-only fix takes, from the fix file that CHECK_FIX names
proc fix_taken {} {
  set taken {}
  if { [info exists ::env(CHECK_FIX)] && $::env(CHECK_FIX) ne "" } {
    set channel [open $::env(CHECK_FIX)]
    foreach line [split [read $channel] \n] {
      set words [regexp -all -inline {\S+} $line]
      if { [lindex $words 0] eq "spare" } {
        lappend taken [lindex $words 1]
      }
    }
    close $channel
  }
  return $taken
}

# Check the scan chains: every flop a scan flop on one of eight chains, one
# clock domain a chain, none ending on a synchronizer's first stage, and
# scan_en on every scan enable
check scan {
  set flops {}
  set plain 0
  set spare_flops 0
  set fix_flops {}
  set taken [fix_taken]
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    # Leave the spare flops to the spare check: they are on no chain. Name those that a fix
    # takes, which are registers that no chain reaches.
    if { [string match spare_* [$inst getName]] } {
      if { [regexp {^sg13g2_s?df} $name] } {
        if { [$inst getName] in $taken } {
          lappend fix_flops [$inst getName]
        } else {
          incr spare_flops
        }
      }
      continue
    }
    if { [regexp {^sg13g2_sdf} $name] } {
      lappend flops $inst
      set domain($inst) [clock_root [$inst findITerm CLK]]
    } elseif { [regexp {^sg13g2_df} $name] } {
      incr plain
    }
  }
  verdict scan [expr {$plain == 0 && [llength $flops] > 0}] \
    "[llength $flops] scan flops, $plain flops without scan, $spare_flops spare flops apart"
  if { $taken != {} } {
    puts "check_floorplan: scan: [llength $fix_flops] flops of the fix on no chain, which a scan test does not reach: $fix_flops"
  }

  set enable [[$block findBTerm scan_en] getNet]
  lassign [reached $enable] pins ports
  set enabled 0
  foreach pin $pins {
    if { [[$pin getMTerm] getName] == "SCE" && [info exists domain([$pin getInst])] } {
      incr enabled
    }
  }
  verdict scan [expr {$enabled == [llength $flops]}] "scan_en reaches $enabled of [llength $flops] scan enables"

  set chained 0
  for { set index 0 } { $index < $chain_count } { incr index } {
    set port [$block findBTerm "scan_in\[$index\]"]
    if { $port == "NULL" || [$port getNet] == "NULL" } {
      verdict scan 0 "chain $index has no scan_in net"
      continue
    }
    set net [$port getNet]
    set members {}
    set ending ""
    while { [llength $members] <= [llength $flops] } {
      lassign [reached $net] pins ports
      set next {}
      foreach pin $pins {
        if { [[$pin getMTerm] getName] == "SCD" } {
          lappend next [$pin getInst]
        }
      }
      set outs [lsearch -all -inline -glob $ports scan_out*]
      if { [llength $next] == 1 && $outs == {} } {
        set flop [lindex $next 0]
        if { [info exists seen($flop)] } {
          set ending "a loop at [$flop getName]"
          break
        }
        set seen($flop) $index
        lappend members $flop
        set net [[$flop findITerm Q] getNet]
      } elseif { $next == {} && $outs == [list "scan_out\[$index\]"] } {
        set ending [lindex $outs 0]
        break
      } else {
        set ending "[llength $next] scan inputs and ports {$outs}"
        break
      }
    }
    set domains {}
    foreach flop $members {
      if { [lsearch -exact $domains $domain($flop)] < 0 } {
        lappend domains $domain($flop)
      }
    }
    set expected [expr {$index == $chain_count - 1 ? "chan_clk" : "core_clk"}]
    set last [lindex $members end]
    set first_stage 0
    if { $last != "" } {
      set source [net_driver [[$last findITerm D] getNet]]
      set first_stage [string match *stage1_q* [$last getName]]
      if { $source != "" && [info exists domain([$source getInst])]
           && $domain([$source getInst]) != $domain($last) } {
        set first_stage 1
      }
      if { $source != "" && [string match sg13g2_tie* [[[$source getInst] getMaster] getName]] } {
        set first_stage 1
      }
    }
    verdict scan [expr {$ending == "scan_out\[$index\]" && $domains == [list $expected] && !$first_stage}] \
      "chain $index: [llength $members] flops on {$domains}, ends at $ending, last flop a first stage $first_stage"
    incr chained [llength $members]
  }
  verdict scan [expr {$chained == [llength $flops]}] "$chained of [llength $flops] scan flops on the chains"
}

# Check the constraints: every query of the SDC matches something, and every endpoint is timed
check constraints {
  set ::empty_queries {}
  foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename $command sdc_$command
    proc $command { args } [format {
      set found [sdc_%s {*}$args]
      if { $found == {} } {
        lappend ::empty_queries "%s $args"
      }
      return $found
    } $command $command]
  }
  read_sdc $::env(SDC_FILE)
  foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename $command {}
    rename sdc_$command $command
  }
  verdict constraints [expr {$::empty_queries == {}}] \
    "[llength $::empty_queries] queries of [file tail $::env(SDC_FILE)] match nothing [lrange $::empty_queries 0 4]"
  set report [file join $::env(OBJECTS_DIR) check_floorplan_setup.txt]
  check_setup -unconstrained_endpoints -verbose > $report
  set file [open $report]
  set text [string trim [read $file]]
  close $file

  # Count an endpoint that only a set_max_delay from an unclocked port bounds, such as the
  # first stage of a reset synchronizer, as constrained, since the timer times it against
  # that bound. Every other line of the report fails.
  set unbounded {}
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if { $name eq "" || [regexp {^Warning: There (is|are) [0-9]+ unconstrained endpoints?\.$} $name] } {
      continue
    }
    set pins [get_pins -quiet $name]
    set paths [expr {[llength $pins] == 1 ? [find_timing_paths -to $pins -path_delay max -group_path_count 1] : {}}]
    if { [llength $paths] == 1 && [get_property [get_property [lindex $paths 0] startpoint] is_port] } {
      puts [format "check_floorplan: note: %s is bounded only by a path delay from %s, slack %+.3f ns" $name \
        [get_full_name [get_property [lindex $paths 0] startpoint]] [get_property [lindex $paths 0] slack]]
    } else {
      lappend unbounded $name
    }
  }
  verdict constraints [expr {$unbounded == {}}] \
    "unconstrained endpoints: [expr {$unbounded == {} ? "none" : [join $unbounded {, }]}]"
}

# Check legality: macros on the manufacturing grid, every cell legally placed
check legality {
  set grid [$tech getManufacturingGrid]
  set off_grid 0
  foreach inst [concat $banks $fifos] {
    lassign [$inst getOrigin] x y
    if { $x % $grid || $y % $grid } {
      incr off_grid
    }
  }
  verdict legality [expr {$off_grid == 0}] "$off_grid macros off the manufacturing grid of $grid units"
  set faults [catch { check_placement -verbose } message]
  verdict legality [expr {!$faults}] [expr {$faults ? "check_placement found faults: $message" : "check_placement found no fault"}]
}

# Check the supplies: every supply pin on VDD or VSS, and both grids whole
check supplies {
  set loose {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] in {POWER GROUND} } {
        set net [$iterm getNet]
        if { $net == "NULL" || [$net getName] ni {VDD VSS} } {
          lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  verdict supplies [expr {$loose == {}}] "[llength $loose] supply pins off VDD and VSS [lrange $loose 0 4]"
  foreach net {VDD VSS} {
    set faults [catch { check_power_grid -net $net } message]
    verdict supplies [expr {!$faults}] [expr {$faults ? "$net grid is not whole: $message" : "$net grid is whole"}]
  }
}

# Check the spare cells against their places file: each listed cell at its place, every
# input held by a tie cell, no output on a net but a holding tie's, no flop on a chain,
# and every register and logic cell within its region's reach of a spare of each kind
check spares {
  set listed [expr {[info exists ::env(CHECK_SPARES)] && $::env(CHECK_SPARES) ne ""}]
  set found [lmap inst [$block getInsts] { expr { [string match spare_* [$inst getName]] ? $inst : [continue] } }]
  if { !$listed } {
    verdict spares [expr {$found == {}}] "no places file given, and [llength $found] spare cells in the layout"
  } else {
    source [file join [file dirname [info script]] .. flow spare_reach.tcl]
    read_spare_places $::env(CHECK_SPARES)

    # Take the fix's spares as logic
    set taken [fix_taken]
    if { [info exists ::env(CHECK_FIX)] && $::env(CHECK_FIX) ne "" } {
      verdict spares [expr {$taken != {}}] "the fix file $::env(CHECK_FIX) takes [llength $taken] spares"
    }
    set missing {}
    set misplaced {}
    set counts [dict create]
    dict for {name entry} $::spare_cells {
      lassign $entry master x y orient
      set inst [$block findInst $name]
      if { $inst == "NULL" } {
        lappend missing $name
        continue
      }
      if { [[$inst getMaster] getName] != $master || [$inst getLocation] != [list $x $y] } {
        lappend misplaced $name
      }
      dict incr counts $master
    }
    verdict spares [expr {$missing == {} && $misplaced == {} && [llength $found] == [dict size $::spare_cells]}] \
      "[llength $found] spare cells in the layout, [dict size $::spare_cells] listed, [llength $missing] missing\
      [lrange $missing 0 4], [llength $misplaced] off their place or master [lrange $misplaced 0 4]"
    verdict spares [expr {[dict size $counts] > 0}] \
      "by kind: [join [lmap {master count} [lsort -stride 2 $counts] { string cat $count " " $master }] {, }]"
    set floating {}
    set driven {}
    set chained {}
    set wired {}
    foreach inst $found {
      # Check a taken spare's inputs for a driver, and leave its outputs to the fix
      if { [$inst getName] in $taken } {
        foreach iterm [$inst getITerms] {
          if { [$iterm getSigType] ni {POWER GROUND} && [$iterm isInputSignal] } {
            set net [$iterm getNet]
            if { $net == "NULL" || [net_driver $net] == "" } {
              lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
            } else {
              lappend wired "[$inst getName]/[[$iterm getMTerm] getName]"
            }
          }
        }
        continue
      }
      set holder [string match sg13g2_tie* [[$inst getMaster] getName]]
      foreach iterm [$inst getITerms] {
        if { [$iterm getSigType] in {POWER GROUND} } {
          continue
        }
        set net [$iterm getNet]
        if { [$iterm isInputSignal] } {
          set source [expr {$net == "NULL" ? "" : [net_driver $net]}]
          if { $source == "" || ![string match sg13g2_tie* [[[$source getInst] getMaster] getName]] } {
            lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
          }
        } elseif { $net != "NULL" } {
          set loads [lmap term [$net getITerms] { expr { [$term isInputSignal] ? $term : [continue] } }]
          set outside [lmap term $loads { expr { [string match spare_* [[$term getInst] getName]] ? [continue] : $term } }]
          if { !$holder || $outside != {} || [$net getBTerms] != {} } {
            lappend driven "[$inst getName]/[[$iterm getMTerm] getName]"
          }
          if { [[$iterm getMTerm] getName] == "Q" } {
            lappend chained [$inst getName]
          }
        }
      }
    }
    verdict spares [expr {$floating == {}}] "[llength $floating] spare inputs that no tie cell holds [lrange $floating 0 4]"
    if { $taken != {} } {
      verdict spares [expr {[llength [lsort -unique [lmap pin $wired { lindex [split $pin /] 0 }]]] == [llength $taken]}] \
        "[llength $taken] spares taken by the fix, [llength $wired] of their inputs on a driven net"
    }
    verdict spares [expr {$driven == {} && $chained == {}}] \
      "[llength $driven] spare outputs that reach a start cell or port [lrange $driven 0 4],\
      [llength $chained] spare flops whose output is on a net [lrange $chained 0 4]"
    set placed 0.0
    set spare_area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if { [$master isFiller] } {
        continue
      }
      set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
      set placed [expr {$placed + $area}]
      if { [string match spare_* [$inst getName]] } {
        set spare_area [expr {$spare_area + $area}]
      }
    }
    set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
    verdict spares [expr {$spare_area > 0}] [format "%.0f um2 of spares; final utilization %.2f%% with them, %.2f%% without" \
      $spare_area [expr {100.0 * $placed / $core_area}] [expr {100.0 * ($placed - $spare_area) / $core_area}]]
    foreach name $taken {
      dict unset ::spare_cells $name
    }
    set reach [spare_reach $block [spare_units $block]]
    dict for {unit entry} $reach {
      lassign $entry count worst kind over
      puts [format "check_floorplan: spares: %-12s %6d cells, worst reach %6.1f um to a %s, %d over" $unit $count \
        [expr {double($worst) / $units}] $kind $over]
    }
    if { $taken == {} } {
      verdict spares [expr {$::spare_over == {}}] \
        "[llength $::spare_over] register and logic cells farther than their region's reach from a spare of a kind\
        [lrange $::spare_over 0 2]"
    } else {
      # The reach is release 1.5's bound on the whole set, so with a fix's spares taken it is
      # given, not judged
      puts "check_floorplan: spares: with the [llength $taken] taken spares out, [llength $::spare_over] register and\
        logic cells are farther than their region's reach from a remaining spare of a kind [lrange $::spare_over 0 2]"
    }
  }
}

puts "check_floorplan: $checks checks, $failures failed"
if { $failures > 0 } {
  exit 1
}
