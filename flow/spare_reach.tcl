# Places, units and reach of the spare cells

# Read a places file into ::spare_regions, ::spare_groups, ::spare_cells and ::spare_ties.
# Each line that is not a comment must be one of the four kinds, or the read fails.
proc read_spare_places { path } {
  set ::spare_regions {}
  set ::spare_groups [dict create]
  set ::spare_cells [dict create]
  set ::spare_ties {}
  set channel [open $path]
  set number 0
  while { [gets $channel line] >= 0 } {
    incr number
    if { [string match "#*" $line] || [string trim $line] eq "" } {
      continue
    }
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      region {
        if { [llength $words] != 7 } { error "$path:$number: a region line has 7 words" }
        lappend ::spare_regions [lrange $words 1 end]
      }
      group {
        if { [llength $words] != 5 } { error "$path:$number: a group line has 5 words" }
        dict set ::spare_groups [lindex $words 1] [lrange $words 2 end]
      }
      cell {
        if { [llength $words] != 7 } { error "$path:$number: a cell line has 7 words" }
        lassign $words - name master x y orient group
        if { [dict exists $::spare_cells $name] } { error "$path:$number: $name is listed twice" }
        if { ![dict exists $::spare_groups $group] } { error "$path:$number: $name names no listed group $group" }
        dict set ::spare_cells $name [list $master $x $y $orient $group]
      }
      tie {
        if { [llength $words] != 4 } { error "$path:$number: a tie line has 4 words" }
        lappend ::spare_ties [lrange $words 1 end]
      }
      default {
        error "$path:$number: cannot read '$line'"
      }
    }
  }
  close $channel
  if { [llength $::spare_regions] == 0 || [dict size $::spare_cells] == 0 } {
    error "$path lists no region or no cell"
  }
}

# Give each cell the unit of its name, or of the nearest register that it feeds
proc spare_units { block } {
  set units [dict create]
  set queue {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit] } {
      dict set units $name $unit
      if { [regexp {^sg13g2_(s?df|dll|dlh)} [[$inst getMaster] getName]] } {
        lappend queue $inst
      }
    }
  }
  while { [llength $queue] } {
    set next {}
    foreach inst $queue {
      set unit [dict get $units [$inst getName]]
      foreach iterm [$inst getITerms] {
        if { ![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL" } {
          continue
        }
        foreach driver [$net getITerms] {
          if { [$driver isOutputSignal] } {
            set source [$driver getInst]
            if { ![dict exists $units [$source getName]] && ![regexp {^sg13g2_(s?df|dll|dlh)} [[$source getMaster] getName]] } {
              dict set units [$source getName] $unit
              lappend next $source
            }
          }
        }
      }
    }
    set queue $next
  }
  return $units
}

# Tell a cell that the reach covers: a register or logic cell, no spare, tie, fill,
# diode or macro
proc spare_reach_counts { inst } {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isFiller] || [$master getType] in {CORE_ANTENNACELL CORE_TIEHIGH CORE_TIELOW} } {
    return 0
  }
  if { [string match sg13g2_tie* [$master getName]] || [string match sg13g2_fill* [$master getName]]
       || [string match spare_* [$inst getName]] } {
    return 0
  }
  return 1
}

# Find the worst distance of each unit's cells to a spare of each kind, in um, and
# the cells over their region's reach. Returns a dict of unit to
# {cells worst kind over}, and sets ::spare_over to the cells over their reach.
proc spare_reach { block units } {
  set dbu [$block getDbUnitsPerMicron]
  set bin [expr { 50 * $dbu }]
  # Bin the spares of each kind by x
  set kinds [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![string match spare_* $name] || [string match spare_*_hold_* $name] } {
      continue
    }
    set box [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    dict lappend kinds [[$inst getMaster] getName] [list $x $y]
  }
  if { [dict size $kinds] == 0 } {
    error "the database holds no spare cell"
  }
  set binned [dict create]
  dict for {kind places} $kinds {
    foreach place $places {
      dict lappend binned $kind,[expr { [lindex $place 0] / $bin }] $place
    }
  }
  set last_bin [expr { [[$block getDieArea] xMax] / $bin }]
  set regions [lmap region $::spare_regions {
    lassign $region name x0 y0 x1 y1 reach
    list $name [expr { round($x0 * $dbu) }] [expr { round($y0 * $dbu) }] [expr { round($x1 * $dbu) }] \
      [expr { round($y1 * $dbu) }] [expr { round($reach * $dbu) }]
  }]
  set result [dict create]
  set ::spare_over {}
  foreach inst [$block getInsts] {
    if { ![spare_reach_counts $inst] } {
      continue
    }
    set name [$inst getName]
    set unit [expr { [dict exists $units $name] ? [dict get $units $name] : "other" }]
    set box [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    # The region that holds the cell, or the nearest one
    set limit ""
    set nearest ""
    foreach region $regions {
      lassign $region - x0 y0 x1 y1 reach
      set gap [expr { max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1) }]
      if { $gap == 0 } {
        set limit $reach
        break
      }
      if { $nearest eq "" || $gap < $nearest } {
        set nearest $gap
        set limit $reach
      }
    }
    if { ![dict exists $result $unit] } {
      dict set result $unit [list 0 0 "" 0]
    }
    lassign [dict get $result $unit] count worst worst_kind over
    incr count
    set cell_over 0
    dict for {kind places} $kinds {
      # Search the bins outward until a bin's edge lies farther than the best distance
      set best ""
      set home [expr { $x / $bin }]
      for { set step 0 } { $step <= $last_bin } { incr step } {
        if { $best ne "" && ($step - 1) * $bin > $best } {
          break
        }
        foreach column [lsort -unique [list [expr { $home - $step }] [expr { $home + $step }]]] {
          if { [dict exists $binned $kind,$column] } {
            foreach place [dict get $binned $kind,$column] {
              set distance [expr { abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y) }]
              if { $best eq "" || $distance < $best } {
                set best $distance
              }
            }
          }
        }
      }
      if { $best > $worst } {
        set worst $best
        set worst_kind $kind
      }
      if { $best > $limit } {
        set cell_over 1
        lappend ::spare_over [format "%s (%s) %.1f um from a %s, over %.0f um" $name $unit \
          [expr { double($best) / $dbu }] $kind [expr { double($limit) / $dbu }]]
      }
    }
    incr over $cell_over
    dict set result $unit [list $count $worst $worst_kind $over]
  }
  return $result
}
