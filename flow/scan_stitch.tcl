# Scan chain stitching

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set scan_masters {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}
set core_chains 7
set column_width 40.0

# Find the port at the root of a clock pin, through gates, muxes and buffers
proc clock_root { iterm } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [driver_of $iterm]
    if { $driver == "" } {
      return ""
    }
    set iterm ""
    foreach input {CLK A0 A} {
      if { [$driver findITerm $input] != "NULL" } {
        set iterm [$driver findITerm $input]
        break
      }
    }
    if { $iterm == "" } {
      return ""
    }
  }
  return ""
}

# Find the cell that drives a pin's net
proc driver_of { iterm } {
  set net [$iterm getNet]
  if { $net == "NULL" } {
    return ""
  }
  foreach pin [$net getITerms] {
    if { [$pin isOutputSignal] } {
      return [$pin getInst]
    }
  }
  return ""
}

# Move a pin onto a net
proc connect_pin { iterm net } {
  if { [$iterm getNet] != "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
}

# Remove a net that drives nothing, with the ties and buffers that fed only it
proc remove_dangling { net } {
  while { $net != "NULL" && [llength [$net getBTerms]] == 0 } {
    set driver ""
    foreach pin [$net getITerms] {
      if { ![$pin isOutputSignal] } {
        return
      }
      set driver [$pin getInst]
    }
    set upstream "NULL"
    if { $driver != "" } {
      set master [[$driver getMaster] getName]
      if { ![string match sg13g2_tie* $master] && ![string match sg13g2_buf_* $master] } {
        return
      }
      if { [$driver findITerm A] != "NULL" } {
        set upstream [[$driver findITerm A] getNet]
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# Sort the scan flops by clock domain
set scan_en_net [[$block findBTerm scan_en] getNet]
set flops {}
foreach inst [$block getInsts] {
  if { [lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0 } {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if { $root ni {core_clk chan_clk} } {
    utl::error FLW 130 "Scan flop [$inst getName] is clocked from '$root', not from core_clk or chan_clk."
  }
  if { [[$inst findITerm SCE] getNet] != $scan_en_net } {
    utl::error FLW 131 "Scan flop [$inst getName] has its scan enable off scan_en."
  }
  set domain($inst) $root
  set box [$inst getBBox]
  set x($inst) [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set y($inst) [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  lappend flops $inst
}
puts "Scan stitch: [llength $flops] scan flops"

# Find each synchronizer's first stage, fed by the other domain or, in a reset
# synchronizer, by a constant. It goes just ahead of its second stage in the
# chain, so that its output stays inside the synchronizer and never ends a chain.
set first_stages 0
foreach inst $flops {
  set source [driver_of [$inst findITerm D]]
  set named [string match *stage1_q* [$inst getName]]
  set crossing [expr {$source != "" && [info exists domain($source)] && $domain($source) != $domain($inst)}]
  set constant [expr {$source != "" && [string match sg13g2_tie* [[$source getMaster] getName]]}]
  if { !$named && !$crossing && !$constant } {
    continue
  }
  set second {}
  foreach pin [[[$inst findITerm Q] getNet] getITerms] {
    if { [[$pin getMTerm] getName] == "D" && [info exists domain([$pin getInst])] } {
      lappend second [$pin getInst]
    }
  }
  if { [llength $second] == 1 } {
    set follower($inst) [lindex $second 0]
    set led([lindex $second 0]) $inst
    incr first_stages
  } elseif { $named } {
    utl::error FLW 132 "First stage [$inst getName] feeds [llength $second] flops, not one second stage."
  } elseif { $crossing } {
    set no_end($inst) 1
  }
}
puts "Scan stitch: $first_stages synchronizer first stages, each chained ahead of its second stage"
puts "Scan stitch: [array size no_end] other flops fed from the other domain, kept off the chain ends"

# Keep off the chain ends the flops on a macro's data pins, which hold the macro's read data, unknown
# until a word is written, so that scan_out stays known after reset in functional mode
set macro_fed 0
foreach inst $flops {
  set source [driver_of [$inst findITerm D]]
  if { $source != "" && [[$source getMaster] isBlock] && ![info exists no_end($inst)] } {
    set no_end($inst) 1
    incr macro_fed
  }
}
puts "Scan stitch: $macro_fed flops on a macro's data pins, kept off the chain ends"

# Order flops in a loop from the anchor, out along one half and back along the
# other, column by column
proc loop_order { items anchor outward } {
  upvar x x y y column_width column_width
  if { $items == {} } {
    return {}
  }
  set heights {}
  foreach inst $items {
    lappend heights $y($inst)
  }
  set middle [lindex [lsort -real $heights] [expr {[llength $heights] / 2}]]
  set out {}
  set back {}
  foreach inst $items {
    set column [expr {int(abs($x($inst) - $anchor) / $column_width)}]
    set key [list $column [expr {$column % 2 ? $y($inst) : -$y($inst)}] $inst]
    if { ($y($inst) >= $middle) == $outward } {
      lappend out $key
    } else {
      lappend back $key
    }
  }
  set order {}
  foreach key [lsort -integer -index 0 [lsort -real -index 1 $out]] {
    lappend order [lindex $key 2]
  }
  foreach key [lsort -integer -decreasing -index 0 [lsort -real -index 1 $back]] {
    lappend order [lindex $key 2]
  }
  return $order
}

# Order a chain's flops from the north centre, west loop first, then east
proc chain_order { items } {
  upvar x x y y column_width column_width follower follower no_end no_end
  set die [[ord::get_db_block] getDieArea]
  set anchor [expr {([$die xMin] + [$die xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
  set west {}
  set east {}
  foreach inst $items {
    if { $x($inst) < $anchor } {
      lappend west $inst
    } else {
      lappend east $inst
    }
  }
  set order {}
  foreach inst [concat [loop_order $west $anchor 1] [loop_order $east $anchor 0]] {
    lappend order $inst
    while { [info exists follower($inst)] } {
      set inst $follower($inst)
      lappend order $inst
    }
  }
  set turns 0
  while { [info exists no_end([lindex $order end])] && $turns < [llength $order] } {
    set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
    incr turns
  }
  if { [info exists no_end([lindex $order end])] } {
    utl::error FLW 135 "Every flop of a chain is kept off its end."
  }
  return $order
}

# Split the core_clk flops into strips of equal count, west to east
set core_items {}
set chan_items {}
foreach inst $flops {
  if { [info exists led($inst)] } {
    continue
  }
  set size 1
  for { set next $inst } { [info exists follower($next)] } { set next $follower($next) } {
    incr size
  }
  if { $domain($inst) == "core_clk" } {
    lappend core_items [list $x($inst) $size $inst]
  } else {
    lappend chan_items $inst
  }
}
set core_count 0
foreach item $core_items {
  incr core_count [lindex $item 1]
}
set chains {}
set strip {}
set filled 0
foreach item [lsort -real -index 0 $core_items] {
  lappend strip [lindex $item 2]
  incr filled [lindex $item 1]
  if { $filled * $core_chains >= $core_count * ([llength $chains] + 1) } {
    lappend chains [chain_order $strip]
    set strip {}
  }
}
if { $strip != {} } {
  lappend chains [chain_order $strip]
}
lappend chains [chain_order $chan_items]
if { [llength $chains] != $core_chains + 1 } {
  utl::error FLW 133 "Made [llength $chains] chains, not [expr {$core_chains + 1}]."
}

# Stitch each chain from its scan_in port to its scan_out port
set report [open [file join $::env(REPORTS_DIR) scan_chains.txt] w]
set index 0
foreach chain $chains {
  set port_in [$block findBTerm "scan_in\[$index\]"]
  set port_out [$block findBTerm "scan_out\[$index\]"]
  if { $port_in == "NULL" || $port_out == "NULL" } {
    utl::error FLW 134 "Chain $index has no scan_in or scan_out port."
  }
  set net [$port_in getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $port_in connect $net
  }
  set length 0.0
  set previous ""
  foreach inst $chain {
    connect_pin [$inst findITerm SCD] $net
    set net [[$inst findITerm Q] getNet]
    if { $previous != "" } {
      set length [expr {$length + abs($x($inst) - $x($previous)) + abs($y($inst) - $y($previous))}]
    }
    set previous $inst
    puts $report "$index [$inst getName]"
  }
  set old [$port_out getNet]
  $port_out disconnect
  remove_dangling $old
  $port_out connect $net
  puts [format "Scan stitch: chain %d, %s, %d flops, %.0f um between flops" \
    $index $domain([lindex $chain 0]) [llength $chain] $length]
  incr index
}
close $report
