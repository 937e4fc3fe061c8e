# Functional ECO on the final database

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] spef_scale.tcl]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set failures {}
set stage_start [clock milliseconds]
set step_start $stage_start

# Print a step's run time
proc step_done { name } {
  set now [clock milliseconds]
  puts [format "function_eco: step %s took %.1f s" $name [expr { ($now - $::step_start) / 1000.0 }]]
  set ::step_start $now
}

# Check the settings
foreach variable {FUNCTION_ECO_START FUNCTION_ECO_START_SHA256 FUNCTION_ECO_START_CHAINS FUNCTION_ECO_PATCH
                  FUNCTION_ECO_SETUP_MARGIN FUNCTION_ECO_HOLD_MARGIN FUNCTION_ECO_REACH FUNCTION_ECO_MAX_FANOUT
                  FUNCTION_ECO_DIODE_CELL FUNCTION_ECO_ANTENNA_ROUNDS FUNCTION_ECO_REPAIR_ROUNDS ECO_SETUP_ARGS ECO_HOLD_ARGS} {
  if { ![info exists ::env($variable)] || $::env($variable) eq "" } {
    puts "function_eco: FAIL $variable is not set"
    exit 1
  }
}
set margins [dict create setup $::env(FUNCTION_ECO_SETUP_MARGIN) hold $::env(FUNCTION_ECO_HOLD_MARGIN)]
dict for {kind margin} $margins {
  if { ![string is double -strict $margin] || $margin < 0 } {
    puts "function_eco: FAIL the $kind margin must be a time of at least 0 ns, not '$margin'"
    exit 1
  }
}
foreach variable {FUNCTION_ECO_REACH FUNCTION_ECO_MAX_FANOUT FUNCTION_ECO_ANTENNA_ROUNDS FUNCTION_ECO_REPAIR_ROUNDS} {
  if { ![string is integer -strict $::env($variable)] || $::env($variable) < 0 } {
    puts "function_eco: FAIL $variable must be a whole number, not '$::env($variable)'"
    exit 1
  }
}
set max_fanout $::env(FUNCTION_ECO_MAX_FANOUT)
foreach file [list $::env(FUNCTION_ECO_START) $::env(FUNCTION_ECO_START_CHAINS) $::env(FUNCTION_ECO_PATCH)] {
  if { ![file readable $file] } {
    puts "function_eco: FAIL cannot read $file"
    exit 1
  }
}

# Read JSON into dicts and lists
proc json_value {} {
  upvar #0 json_text text json_at at
  regexp -start $at -indices {\A\s*} $text space
  set at [expr { [lindex $space 1] + 1 }]
  set first [string index $text $at]
  if { $first eq "\{" || $first eq "\[" } {
    set object [expr { $first eq "\{" }]
    set close [expr { $object ? "\}" : "\]" }]
    set value {}
    incr at
    while 1 {
      regexp -start $at -indices {\A\s*} $text space
      set at [expr { [lindex $space 1] + 1 }]
      if { [string index $text $at] eq $close } {
        incr at
        return $value
      }
      if { [llength $value] } {
        if { [string index $text $at] ne "," } {
          error "',' or '$close' expected at character $at"
        }
        incr at
      }
      if { $object } {
        set key [json_value]
        regexp -start $at -indices {\A\s*:} $text colon
        if { ![info exists colon] } {
          error "':' expected at character $at"
        }
        set at [expr { [lindex $colon 1] + 1 }]
        unset colon
        lappend value $key
      }
      lappend value [json_value]
    }
  }
  if { [regexp -start $at -indices {\A"((?:[^"\\]|\\.)*)"} $text whole inner] } {
    set at [expr { [lindex $whole 1] + 1 }]
    return [subst -nocommands -novariables [string range $text {*}$inner]]
  }
  if { [regexp -start $at -indices {\A(-?[0-9]+(\.[0-9]+)?([eE][-+]?[0-9]+)?|true|false|null)} $text whole] } {
    set at [expr { [lindex $whole 1] + 1 }]
    return [string map {true 1 false 0 null {}} [string range $text {*}$whole]]
  }
  error "cannot read the value at character $at"
}

# Read the patch
set file [open $::env(FUNCTION_ECO_PATCH)]
set json_text [read $file]
close $file
set json_at 0
if { [catch { set patch [json_value] } message] } {
  puts "function_eco: FAIL cannot read $::env(FUNCTION_ECO_PATCH): $message"
  exit 1
}
foreach key {start nets cells rewire} {
  if { ![dict exists $patch $key] } {
    puts "function_eco: FAIL the patch has no '$key'"
    exit 1
  }
}
set patch_start [dict get $patch start sha256]
if { $patch_start ne $::env(FUNCTION_ECO_START_SHA256) } {
  puts "function_eco: FAIL the patch was made for the start DEF $patch_start, not $::env(FUNCTION_ECO_START_SHA256)"
  exit 1
}
set equivalent [expr { [dict exists $patch equivalent] ? [dict get $patch equivalent] : {} }]
puts "function_eco: patch $::env(FUNCTION_ECO_PATCH): [llength [dict get $patch nets]] nets,\
  [llength [dict get $patch cells]] cells, [llength [dict get $patch rewire]] rewired pins,\
  start DEF $patch_start"

# Read both corners' libraries and the start database
foreach liberty [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
  read_liberty $liberty
}
read_db $::env(FUNCTION_ECO_START)
set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
puts "function_eco: read $::env(FUNCTION_ECO_START)"
step_done read

# Keep a failed database apart, and stop
proc stop_on_failures {} {
  if { [llength $::failures] } {
    write_db $::env(RESULTS_DIR)/6_1_function_eco_failed.odb
    puts "function_eco: FAIL [join $::failures {, }]; wrote $::env(RESULTS_DIR)/6_1_function_eco_failed.odb"
    exit 1
  }
}

# Extract the routed wires and scale them to each corner, as the views do
proc extract_corners { stage } {
  if { [catch { extract_parasitics -ext_model_file $::env(RCX_RULES) } message] } {
    puts "function_eco: FAIL $stage, the extraction refused the layout: $message"
    lappend ::failures "extraction refused"
    stop_on_failures
  }
  set typical $::env(RESULTS_DIR)/6_1_function_eco_$stage.spef
  write_spef $typical
  foreach {corner factor} {slow 1.12 fast 0.88} {
    set spef $::env(RESULTS_DIR)/6_1_function_eco_${stage}_$corner.spef
    set scaled [scale_capacitance $typical $spef $factor]
    read_spef -name ${stage}_$corner $spef
    puts "function_eco: $stage, $corner corner: [file tail $spef], $scaled capacitances times $factor"
  }
}

# Time a mode at both corners on the parasitics of one extraction
proc define_scenes { mode stage } {
  define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES) -spef ${stage}_slow
  define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES) -spef ${stage}_fast
}

# Find the worst slack of each mode and corner, and fail where nothing is timed
proc report_scenes { stage } {
  foreach mode {func shift} {
    foreach corner {slow fast} {
      foreach kind {max min} {
        set worst ""
        foreach path [find_timing_paths -path_delay $kind -scenes ${mode}_$corner -group_path_count 1] {
          set slack [get_property $path slack]
          if { $worst eq "" || $slack < $worst } {
            set worst $slack
          }
        }
        set check [expr { $kind eq "max" ? "setup" : "hold" }]
        if { $worst eq "" } {
          puts "function_eco: FAIL $stage, $mode $corner: no $check path is timed"
          lappend ::failures "$stage $mode $corner $check untimed"
          continue
        }
        set ::worst($stage,$mode,$corner,$check) $worst
        puts [format "function_eco: %s, %s %s: worst %s slack %+.3f ns" $stage $mode $corner $check $worst]
      }
    }
  }
}

# Check the start routing
if { ![design_is_routed -verbose] } {
  puts "function_eco: FAIL the start database has unrouted or open nets"
  lappend failures "start unrouted"
}
stop_on_failures

# Constrain both modes on the extraction of the start database
extract_corners before
set ::clock_tree_built 1
set modes [dict create func $::env(FUNC_SDC_FILE) shift $::env(SHIFT_SDC_FILE)]
dict for {mode sdc} $modes {
  set_mode $mode
  define_scenes $mode before
  source $sdc
  set_propagated_clock [all_clocks]
}
report_scenes before
stop_on_failures

# Count pins over their limits
proc count_electrical { stage } {
  set ::electrical($stage) [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
  puts "function_eco: $stage, [join $::electrical($stage) {, }] pins over their slew, capacitance and fanout limits"
}
count_electrical before
step_done "timing before"

# Note the start cells and nets. The fill is left out of the notes. A decap cell, a
# spacer like the fill, goes out with it and is then reported as removed.
proc net_pins { net } {
  set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set start_cells [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ni $::env(FILL_CELLS) } {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}

# Take the fill out, so that the new cells find room
remove_fillers
set start_nets [dict create]
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set start_nets [$net getName] [net_pins $net]
  }
}

# Find objects by the netlist's names. The database escapes the brackets of flattened
# names.
proc escaped { name } {
  return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}
proc find_net { name } {
  set net [$::block findNet $name]
  if { $net eq "NULL" } {
    set net [$::block findNet [escaped $name]]
  }
  return $net
}
proc find_inst { name } {
  set inst [$::block findInst $name]
  if { $inst eq "NULL" } {
    set inst [$::block findInst [escaped $name]]
  }
  return $inst
}

# Measure places and loads
proc middle { object } {
  set box [$object getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
proc distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}
proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}
proc load_count { net } {
  set loads 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" } {
      incr loads
    }
  }
  return $loads
}
proc near_net { net point } {
  set nearest ""
  foreach iterm [$net getITerms] {
    set gap [distance [middle $iterm] $point]
    if { $nearest eq "" || $gap < $nearest } {
      set nearest $gap
    }
  }
  return $nearest
}
proc um { value } {
  return [format %.2f [expr { double($value) / $::units }]]
}

# Check the patch against the start database
set scan_masters {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}
set layout_pins {CLK SCD SCE}
set new_nets [dict create]
foreach name [dict get $patch nets] {
  if { [find_net $name] ne "NULL" } {
    puts "function_eco: FAIL the new net $name is in the start database"
    lappend failures "net $name exists"
  }
  dict set new_nets $name 1
}
set new_cells {}
set driven [dict create]
foreach cell [dict get $patch cells] {
  set name [dict get $cell name]
  set register [expr { [dict exists $cell register] && [dict get $cell register] }]
  if { [find_inst $name] ne "NULL" } {
    puts "function_eco: FAIL the new cell $name is in the start database"
    lappend failures "cell $name exists"
    continue
  }
  set master [$db findMaster [dict get $cell master]]
  if { $master eq "NULL" } {
    puts "function_eco: FAIL $name: no cell [dict get $cell master] in the libraries"
    lappend failures "no master [dict get $cell master]"
    continue
  }
  if { $register } {
    if { [dict get $cell master] ni $scan_masters } {
      puts "function_eco: FAIL the register $name is a [dict get $cell master], not a scan flop ($scan_masters)"
      lappend failures "$name not a scan flop"
    }
    set like [expr { [dict exists $cell clock_like] ? [find_inst [dict get $cell clock_like]] : "NULL" }]
    if { $like eq "NULL" || [$like findITerm CLK] eq "NULL" || [[$like findITerm CLK] getNet] eq "NULL" } {
      puts "function_eco: FAIL the register $name has no clocked register to take its clock from"
      lappend failures "$name clock_like"
    }
    if { ![dict exists $cell pins Q] } {
      puts "function_eco: FAIL the register $name has no Q net, which its scan chain needs"
      lappend failures "$name Q"
    }
  }
  dict for {pin net_name} [dict get $cell pins] {
    set mterm [$master findMTerm $pin]
    if { $mterm eq "NULL" } {
      puts "function_eco: FAIL $name has no pin $pin"
      lappend failures "$name/$pin"
      continue
    }
    if { $register && $pin in $layout_pins } {
      puts "function_eco: FAIL $name/$pin is given, but the stage connects CLK, SCD and SCE itself"
      lappend failures "$name/$pin given"
    }
    set output [expr { [$mterm getIoType] eq "OUTPUT" }]
    if { ![dict exists $new_nets $net_name] && [find_net $net_name] eq "NULL" } {
      if { $register && $pin eq "Q" } {
        dict set new_nets $net_name 1
      } else {
        puts "function_eco: FAIL $name/$pin is on $net_name, which is neither in the start database nor new"
        lappend failures "unknown net $net_name"
        continue
      }
    }
    if { $output } {
      set existing [find_net $net_name]
      if { [dict exists $driven $net_name] || ($existing ne "NULL" && ([driver_of $existing] ne ""
           || [llength [$existing getBTerms]])) } {
        puts "function_eco: FAIL $name/$pin would drive $net_name, which has a driver already"
        lappend failures "second driver on $net_name"
      }
      dict set driven $net_name $name
    }
  }
  lappend new_cells [list $name $master $register $cell]
}
foreach rewire [dict get $patch rewire] {
  set inst [find_inst [dict get $rewire inst]]
  set pin [dict get $rewire pin]
  set where "[dict get $rewire inst]/$pin"
  if { $inst eq "NULL" || [$inst findITerm $pin] eq "NULL" } {
    puts "function_eco: FAIL the rewired pin $where is not in the start database"
    lappend failures "no pin $where"
    continue
  }
  set iterm [$inst findITerm $pin]
  if { [$iterm isOutputSignal] } {
    puts "function_eco: FAIL the rewired pin $where is an output"
    lappend failures "$where output"
  }
  set was [$iterm getNet]
  if { $was eq "NULL" || ([$was getName] ne [dict get $rewire was] && [$was getName] ne [escaped [dict get $rewire was]]) } {
    puts "function_eco: FAIL $where is on [expr { $was eq "NULL" ? "no net" : [$was getName] }],\
      not on [dict get $rewire was] as the patch says"
    lappend failures "$where was"
  }
  if { ![dict exists $new_nets [dict get $rewire net]] && [find_net [dict get $rewire net]] eq "NULL" } {
    puts "function_eco: FAIL $where goes to [dict get $rewire net], which is neither in the start database nor new"
    lappend failures "unknown net [dict get $rewire net]"
  }
}
dict for {name copies} $equivalent {
  foreach copy $copies {
    if { [find_net $copy] eq "NULL" } {
      puts "function_eco: FAIL the equivalent net $copy of $name is not in the start database"
      lappend failures "no net $copy"
    }
  }
}
stop_on_failures

# Trace a chain from scan_out back to scan_in, through buffers and inverters
proc trace_chain { index } {
  set out [$::block findBTerm "scan_out\[$index\]"]
  set in [$::block findBTerm "scan_in\[$index\]"]
  if { $out eq "NULL" || $in eq "NULL" || [$out getNet] eq "NULL" } {
    return "no scan_in or scan_out port"
  }
  set net [$out getNet]
  set flops {}
  set inverters 0
  while { [lsearch -exact [$net getBTerms] $in] < 0 } {
    set driver [driver_of $net]
    if { $driver eq "" || [llength $flops] > 100000 } {
      return "[$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { $master in $::scan_masters && [[$driver getMTerm] getName] eq "Q" } {
      set flops [linsert $flops 0 [$inst getName]]
      set net [[$inst findITerm SCD] getNet]
    } elseif { [string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]
               || [string match sg13g2_inv_* $master] } {
      set inverters [expr { $inverters + [string match sg13g2_inv_* $master] }]
      set net [[$inst findITerm A] getNet]
    } else {
      return "[$net getName] is driven by [$inst getName] ($master), not by a flop, buffer or inverter"
    }
    if { $net eq "NULL" } {
      return "[$inst getName] has an open input"
    }
  }
  return [list ok $flops $inverters]
}

# Read the start chains and check them against the netlist
set file [open $::env(FUNCTION_ECO_START_CHAINS)]
set chains [dict create]
while { [gets $file line] >= 0 } {
  if { ![regexp {^([0-9]+) (\S+)$} $line -> index name] } {
    puts "function_eco: FAIL cannot read '$line' in $::env(FUNCTION_ECO_START_CHAINS)"
    exit 1
  }
  dict lappend chains $index $name
}
close $file
proc check_chains { stage } {
  dict for {index flops} $::chains {
    set traced [trace_chain $index]
    if { [lindex $traced 0] ne "ok" } {
      puts "function_eco: FAIL $stage, chain $index is broken: $traced"
      lappend ::failures "chain $index broken"
      continue
    }
    lassign $traced _ netlist inverters
    if { $netlist ne $flops } {
      puts "function_eco: FAIL $stage, chain $index holds [llength $netlist] flops in the netlist,\
        against [llength $flops] in the chain list, or in another order"
      lappend ::failures "chain $index differs from its list"
    }
    if { ![info exists ::chain_inverters($index)] } {
      set ::chain_inverters($index) $inverters
    } elseif { $inverters % 2 != $::chain_inverters($index) % 2 } {
      puts "function_eco: FAIL $stage, chain $index passes $inverters inverters, against\
        $::chain_inverters($index) at the start, so its data is turned over"
      lappend ::failures "chain $index polarity"
    }
  }
}
check_chains start
stop_on_failures
puts "function_eco: [dict size $chains] start chains traced from scan_in to scan_out, lengths\
  [lmap index [dict keys $chains] { llength [dict get $chains $index] }]"
step_done "check patch and chains"

# Create the new nets and cells, and rewire the listed pins. A pin on a net with
# equivalent copies waits until its cell is placed.
global_route -start_incremental
dict for {name _} $new_nets {
  odb::dbNet_create $block [escaped $name]
}
set deferred {}
set inserted_cells {}
foreach entry $new_cells {
  lassign $entry name master register cell
  set inst [odb::dbInst_create $block $master [escaped $name]]
  lappend inserted_cells $inst
  dict for {pin net_name} [dict get $cell pins] {
    if { [dict exists $equivalent $net_name] } {
      lappend deferred [list $inst $pin $net_name]
      continue
    }
    [$inst findITerm $pin] connect [find_net $net_name]
  }
  puts "function_eco: added $name ([$master getName])"
}
foreach rewire [dict get $patch rewire] {
  set iterm [[find_inst [dict get $rewire inst]] findITerm [dict get $rewire pin]]
  $iterm disconnect
  $iterm connect [find_net [dict get $rewire net]]
  puts "function_eco: rewired [dict get $rewire inst]/[dict get $rewire pin] from [dict get $rewire was]\
    to [dict get $rewire net]"
}
puts "function_eco: added [dict size $new_nets] nets and [llength $inserted_cells] cells,\
  rewired [llength [dict get $patch rewire]] pins"

# Find each new cell's anchor, the centroid of the pins on its nets. Start pins stay
# put, and the anchors of new cells are relaxed over a few passes.
proc neighbours { inst } {
  set points {}
  set new {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set output [$iterm isOutputSignal]
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if { $cell eq $inst || (!$output && ![$other isOutputSignal]) } {
        continue
      }
      if { [dict exists $::start_cells [$cell getName]] } {
        lappend points [middle $other]
      } else {
        lappend new $cell
      }
    }
    foreach bterm [$net getBTerms] {
      lappend points [middle $bterm]
    }
  }
  return [list $points $new]
}
set anchors [dict create]
for { set pass 0 } { $pass < 2 * [llength $inserted_cells] + 4 } { incr pass } {
  foreach inst $inserted_cells {
    lassign [neighbours $inst] points new
    foreach cell $new {
      if { [dict exists $anchors [$cell getName]] } {
        lappend points [dict get $anchors [$cell getName]]
      }
    }
    if { [llength $points] } {
      set x 0.0
      set y 0.0
      foreach point $points {
        set x [expr { $x + [lindex $point 0] }]
        set y [expr { $y + [lindex $point 1] }]
      }
      dict set anchors [$inst getName] [list [expr { round($x / [llength $points]) }] [expr { round($y / [llength $points]) }]]
    }
  }
}
foreach inst $inserted_cells {
  if { ![dict exists $anchors [$inst getName]] } {
    puts "function_eco: FAIL [$inst getName] joins no placed cell, so it has no place to go to"
    lappend failures "[$inst getName] unconnected"
  }
}
stop_on_failures

# Map the free sites of the rows
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set row_bottom [[[lindex $rows 0] getBBox] yMin]
set rows_at [dict create]
set taken [dict create]
foreach row $rows {
  set y [[$row getBBox] yMin]
  set row_bottom [expr { min($row_bottom, $y) }]
  dict lappend rows_at $y $row
  dict set taken [$row getName] {}
}
proc take_room { box } {
  set first [expr { $::row_bottom + (([$box yMin] - $::row_bottom) / $::row_height) * $::row_height }]
  for { set y $first } { $y < [$box yMax] } { incr y $::row_height } {
    if { ![dict exists $::rows_at $y] } {
      continue
    }
    foreach row [dict get $::rows_at $y] {
      set row_box [$row getBBox]
      if { [$box xMin] < [$row_box xMax] && [$box xMax] > [$row_box xMin] } {
        dict lappend ::taken [$row getName] [list [$box xMin] [$box xMax]]
      }
    }
  }
}
foreach inst [$block getInsts] {
  if { [dict exists $start_cells [$inst getName]] } {
    take_room [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    take_room [$blockage getBBox]
  }
}

# Find the free place in a row nearest a point
proc nearest_place { row width x } {
  set row_box [$row getBBox]
  set step [$row getSpacing]
  set origin [$row_box xMin]
  set spans [lsort -integer -index 0 [dict get $::taken [$row getName]]]
  set best {}
  set start $origin
  foreach span [concat $spans [list [list [$row_box xMax] [$row_box xMax]]]] {
    lassign $span left right
    set first [expr { $origin + (($start - $origin + $step - 1) / $step) * $step }]
    set last [expr { $origin + (($left - $width - $origin) / $step) * $step }]
    if { $last >= $first } {
      set wanted [expr { $origin + round(double($x - $width / 2 - $origin) / $step) * $step }]
      set place [expr { min(max($wanted, $first), $last) }]
      if { $best eq "" || abs($place + $width / 2 - $x) < abs($best + $width / 2 - $x) } {
        set best $place
      }
    }
    set start [expr { max($start, $right) }]
  }
  return $best
}

# Place a cell on the free sites nearest a point, within reach
set reach [expr { $::env(FUNCTION_ECO_REACH) * $units }]
proc place_cell { inst x y } {
  set width [[$inst getMaster] getWidth]
  set choice {}
  foreach row $::rows {
    set row_box [$row getBBox]
    set row_y [expr { ([$row_box yMin] + [$row_box yMax]) / 2 }]
    if { abs($row_y - $y) > $::reach } {
      continue
    }
    set place [nearest_place $row $width $x]
    if { $place eq "" } {
      continue
    }
    set cost [expr { abs($place + $width / 2 - $x) + abs($row_y - $y) }]
    if { $choice eq "" || $cost < [lindex $choice 0] } {
      set choice [list $cost $row $place]
    }
  }
  if { $choice eq "" || [lindex $choice 0] > $::reach } {
    puts "function_eco: FAIL no free place within $::env(FUNCTION_ECO_REACH) um of ([um $x], [um $y]) um\
      for [$inst getName]"
    lappend ::failures "no place for [$inst getName]"
    return {}
  }
  lassign $choice cost row place
  $inst setOrient [$row getOrient]
  $inst setLocation $place [[$row getBBox] yMin]
  $inst setPlacementStatus PLACED
  dict lappend ::taken [$row getName] [list $place [expr { $place + $width }]]
  puts "function_eco: placed [$inst getName] in row [$row getName] at ([um $place], [um [[$row getBBox] yMin]]) um,\
    [um $cost] um from its anchor"
  return $cost
}

# Place the new cells
set farthest 0
foreach inst $inserted_cells {
  set cost [place_cell $inst {*}[dict get $anchors [$inst getName]]]
  if { $cost eq "" } {
    break
  }
  set farthest [expr { max($farthest, $cost) }]
}
stop_on_failures
puts "function_eco: the farthest new cell stands [um $farthest] um from its anchor"
step_done "create and place"

# Find a register's clock group: the clock gate above it, or else its clock port
proc clock_group { net } {
  set inverted 0
  for { set depth 0 } { $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [list port [$bterm getName] $inverted]
      }
    }
    set driver [driver_of $net]
    if { $driver eq "" } {
      return [list open [$net getName] $inverted]
    }
    set inst [$driver getInst]
    if { [[$driver getMTerm] getName] eq "GCLK" } {
      return [list gate [$inst getName] $inverted]
    }
    if { [string match sg13g2_inv* [[$inst getMaster] getName]] } {
      set inverted [expr { !$inverted }]
    }
    set input ""
    foreach name {A A0 CLK} {
      if { [$inst findITerm $name] ne "NULL" } {
        set input [$inst findITerm $name]
        break
      }
    }
    if { $input eq "" || [$input getNet] eq "NULL" } {
      return [list open [$inst getName] $inverted]
    }
    set net [$input getNet]
  }
  return [list open [$net getName] $inverted]
}

# Collect the leaf clock nets and the scan-enable nets
set leaf_groups [dict create]
set enable_nets [dict create]
foreach inst [$block getInsts] {
  if { ![dict exists $start_cells [$inst getName]] || [[$inst getMaster] isBlock] } {
    continue
  }
  set clock [$inst findITerm CLK]
  if { $clock ne "NULL" && [$clock getNet] ne "NULL" && [[$inst getMaster] isSequential]
       && [[$inst getMaster] getName] in $scan_masters } {
    set net [$clock getNet]
    if { ![dict exists $leaf_groups [$net getName]] } {
      dict set leaf_groups [$net getName] [clock_group $net]
    }
  }
  set enable [$inst findITerm SCE]
  if { $enable ne "NULL" && [$enable getNet] ne "NULL" && [[$inst getMaster] getName] in $scan_masters } {
    dict set enable_nets [[$enable getNet] getName] 1
  }
}
puts "function_eco: [dict size $leaf_groups] leaf clock nets at scan flops, [dict size $enable_nets] scan-enable nets"

# Pick the nearest net under a load count
proc nearest_under { names point loads } {
  set best {}
  foreach name $names {
    set net [$::block findNet $name]
    if { [load_count $net] >= $loads } {
      continue
    }
    set gap [near_net $net $point]
    if { $best eq "" || $gap < [lindex $best 0] } {
      set best [list $gap $net]
    }
  }
  return $best
}

# Split a full net by a new buffer beside a pin that needs it
#
# Every copy of the net is at the fanout limit, so the buffer takes the copy's load that
# stands nearest the pin along with the new loads, and the copy keeps its count.
set fanout_buffers 0
proc split_net { names inst } {
  set point [middle $inst]
  set nearest {}
  foreach name $names {
    set net [$::block findNet $name]
    set gap [near_net $net $point]
    if { $nearest eq "" || $gap < [lindex $nearest 0] } {
      set nearest [list $gap $net]
    }
  }
  set full [lindex $nearest 1]
  set moved ""
  foreach iterm [$full getITerms] {
    if { [$iterm isOutputSignal] || ![dict exists $::start_cells [[$iterm getInst] getName]] } {
      continue
    }
    if { $moved eq "" || [distance [middle $iterm] $point] < [distance [middle $moved] $point] } {
      set moved $iterm
    }
  }
  if { $moved eq "" } {
    return {}
  }
  set number [incr ::fanout_buffers]
  set buffer [odb::dbInst_create $::block [$::db findMaster $::env(FUNCTION_ECO_FANOUT_BUFFER)] "eco_fanout_buffer_$number"]
  set net [odb::dbNet_create $::block "eco_fanout_net_$number"]
  [$buffer findITerm A] connect $full
  [$buffer findITerm X] connect $net
  lappend ::inserted_cells $buffer
  dict set ::anchors [$buffer getName] $point
  if { [place_cell $buffer {*}$point] eq "" } {
    return {}
  }
  set was [$full getName]
  $moved disconnect
  $moved connect $net
  puts "function_eco: split [$full getName] by [$buffer getName] ($::env(FUNCTION_ECO_FANOUT_BUFFER)), which also takes\
    [[$moved getInst] getName]/[[$moved getMTerm] getName] from it"
  return [list [near_net $net $point] $net]
}

# Connect the deferred pins to the nearest copy with room, or to a buffer on a full one
foreach item $deferred {
  lassign $item inst pin name
  set copies [lmap copy [dict get $equivalent $name] { [find_net $copy] getName }]
  set best [nearest_under $copies [middle $inst] $max_fanout]
  if { $best eq "" } {
    set best [split_net $copies $inst]
    if { $best ne "" } {
      dict lappend equivalent $name [[lindex $best 1] getName]
    }
  }
  if { $best eq "" } {
    puts "function_eco: FAIL [$inst getName]/$pin: every copy of $name has $max_fanout loads, and none can be split"
    lappend failures "no copy of $name with room"
    continue
  }
  [$inst findITerm $pin] connect [lindex $best 1]
  puts "function_eco: connected [$inst getName]/$pin to [[lindex $best 1] getName], the nearest copy of $name,\
    [um [lindex $best 0]] um away"
}
stop_on_failures

# Clock the new registers and enable their scan
set new_flops {}
set clock_buffers 0
set scan_delays 0
foreach entry $new_cells {
  lassign $entry name master register cell
  if { !$register } {
    continue
  }
  set inst [find_inst $name]
  lappend new_flops $inst
  set like [find_inst [dict get $cell clock_like]]
  set group [clock_group [[$like findITerm CLK] getNet]]
  if { [lindex $group 0] eq "open" } {
    puts "function_eco: FAIL the clock of [$like getName] does not trace to a clock gate or a clock port"
    lappend failures "[$like getName] clock"
    continue
  }
  set members {}
  dict for {leaf leaf_group} $leaf_groups {
    if { $leaf_group eq $group } {
      lappend members $leaf
    }
  }
  set point [middle $inst]
  set leaf [nearest_under $members $point $max_fanout]

  # Add a leaf buffer where every leaf within reach is full. It copies the nearest
  # leaf's buffer on the net above it, so that it has that leaf's latency. Where that net
  # is full too, the buffers above are copied as well, up to the first net with room, so
  # that the new leaf keeps the depth of the tree.
  if { $leaf eq "" || [lindex $leaf 0] > $reach } {
    set full [lindex [nearest_under $members $point 1000000] 1]
    set chain {}
    set net $full
    set above ""
    for { set depth 0 } { $depth < 8 } { incr depth } {
      set copied [[driver_of $net] getInst]
      if { ![string match sg13g2_buf_* [[$copied getMaster] getName]] } {
        break
      }
      lappend chain [list $copied $net]
      set above [[$copied findITerm A] getNet]
      if { [load_count $above] < $max_fanout } {
        break
      }
      set net $above
    }
    if { $chain eq "" || [load_count $above] >= $max_fanout } {
      puts "function_eco: FAIL no leaf net of the clock group of [$like getName] within reach has room for $name,\
        and no net above the nearest, [$full getName], has room for a copy of its buffers"
      lappend failures "no clock leaf for $name"
      continue
    }
    set drive $above
    set links [lreverse $chain]
    foreach link $links {
      lassign $link copied copied_net
      set number [incr clock_buffers]
      set buffer [odb::dbInst_create $block [$copied getMaster] "eco_clock_buffer_$number"]
      set net [odb::dbNet_create $block "eco_clock_net_$number"]
      $net setSigType CLOCK
      if { [$copied_net getNonDefaultRule] ne "NULL" } {
        $net setNonDefaultRule [$copied_net getNonDefaultRule]
      }
      [$buffer findITerm A] connect $drive
      [$buffer findITerm X] connect $net
      lappend inserted_cells $buffer

      # Place a copy above the leaf beside the buffer it copies, and the leaf itself
      # beside the new register, as the tree builder placed the originals
      set spot $point
      if { $link ne [lindex $links end] } {
        set spot [middle $copied]
      }
      dict set anchors [$buffer getName] $spot
      if { [place_cell $buffer {*}$spot] eq "" } {
        break
      }
      puts "function_eco: added the clock buffer [$buffer getName] ([[$copied getMaster] getName]) on [$drive getName],\
        a copy of [$copied getName] on [$copied_net getName]"
      set drive $net
    }
    stop_on_failures
    set leaf [list [near_net $drive $point] $drive]
    dict set leaf_groups [$drive getName] $group
  }
  [$inst findITerm CLK] connect [lindex $leaf 1]
  puts "function_eco: clocked $name from [[lindex $leaf 1] getName] ([lrange $group 0 1]), [um [lindex $leaf 0]] um away,\
    now [load_count [lindex $leaf 1]] loads"
  set enable [nearest_under [dict keys $enable_nets] [middle $inst] $max_fanout]
  if { $enable eq "" } {
    puts "function_eco: FAIL no scan-enable net has room for $name"
    lappend failures "no scan enable for $name"
    continue
  }
  [$inst findITerm SCE] connect [lindex $enable 1]
  puts "function_eco: enabled the scan of $name from [[lindex $enable 1] getName], [um [lindex $enable 0]] um away,\
    now [load_count [lindex $enable 1]] loads"
}
stop_on_failures

# Find the port at the root of a clock pin, through gates, muxes and buffers
proc clock_root { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 64 && $net ne "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if { $driver eq "" } {
      return ""
    }
    set inst [$driver getInst]
    set net "NULL"
    foreach name {CLK A0 A} {
      if { [$inst findITerm $name] ne "NULL" } {
        set net [[$inst findITerm $name] getNet]
        break
      }
    }
  }
  return ""
}

# Stitch each new register into a chain of its domain, between the neighbours whose
# link it lengthens least. A synchronizer's first stage stays just ahead of its second
# stage, as the stitch after placement has it, so that its output stays inside.
set domains [dict create]
dict for {index flops} $chains {
  dict set domains $index [clock_root [[find_inst [lindex $flops 0]] findITerm CLK]]
}
set first_stages [lmap inst $new_flops { expr { [string match *stage1_q* [$inst getName]] ? $inst : [continue] } }]
set others [lmap inst $new_flops { expr { [string match *stage1_q* [$inst getName]] ? [continue] : $inst } }]
foreach inst [concat $others $first_stages] {
  set domain [clock_root [$inst findITerm CLK]]
  set point [middle $inst]
  set best {}
  set second {}
  if { [string match *stage1_q* [$inst getName]] } {
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if { [[$iterm getMTerm] getName] eq "D" && [[[$iterm getInst] getMaster] getName] in $scan_masters } {
        lappend second [[$iterm getInst] getName]
      }
    }
    if { [llength $second] != 1 } {
      puts "function_eco: FAIL the first stage [$inst getName] feeds [llength $second] flops, not one second stage"
      lappend failures "first stage [$inst getName]"
      continue
    }
  }
  dict for {index flops} $chains {
    if { [dict get $domains $index] ne $domain } {
      continue
    }
    if { [llength $second] } {
      set position [expr { [lsearch -exact $flops [lindex $second 0]] - 1 }]
      if { $position >= 0 } {
        set before [find_inst [lindex $flops $position]]
        set after [find_inst [lindex $flops [expr { $position + 1 }]]]
        set cost [expr { [distance [middle $before] $point] + [distance $point [middle $after]]
                         - [distance [middle $before] [middle $after]] }]
        set best [list $cost $index $position $before $after]
      }
      continue
    }
    for { set position 0 } { $position < [llength $flops] - 1 } { incr position } {
      set before [find_inst [lindex $flops $position]]
      set after [find_inst [lindex $flops [expr { $position + 1 }]]]
      set synchronizer 0
      foreach iterm [[[$before findITerm Q] getNet] getITerms] {
        if { [$iterm getInst] eq $after && [[$iterm getMTerm] getName] eq "D" } {
          set synchronizer 1
        }
      }
      if { $synchronizer } {
        continue
      }
      set cost [expr { [distance [middle $before] $point] + [distance $point [middle $after]]
                       - [distance [middle $before] [middle $after]] }]
      if { $best eq "" || $cost < [lindex $best 0] } {
        set best [list $cost $index $position $before $after]
      }
    }
  }
  if { $best eq "" } {
    puts "function_eco: FAIL no chain of $domain passes [$inst getName]"
    lappend failures "no chain for [$inst getName]"
    continue
  }
  lassign $best cost index position before after
  set link [[$after findITerm SCD] getNet]
  [$after findITerm SCD] disconnect
  [$after findITerm SCD] connect [[$inst findITerm Q] getNet]

  # Take the scan input through a delay cell. A new register hangs on a clock branch
  # that parts from its chain neighbour's high in the tree, and sign-off, which derates
  # both branches, reads less hold on that link than the stage does.
  set number [incr scan_delays]
  set delay [odb::dbInst_create $block [$db findMaster $::env(FUNCTION_ECO_SCAN_DELAY_CELL)] "eco_scan_delay_$number"]
  set delayed [odb::dbNet_create $block "eco_scan_delay_net_$number"]
  [$delay findITerm A] connect $link
  [$delay findITerm X] connect $delayed
  [$inst findITerm SCD] connect $delayed
  lappend inserted_cells $delay
  dict set anchors [$delay getName] [middle $inst]
  if { [place_cell $delay {*}[middle $inst]] eq "" } {
    continue
  }
  dict set chains $index [linsert [dict get $chains $index] [expr { $position + 1 }] [$inst getName]]
  puts "function_eco: stitched [$inst getName] into chain $index ($domain) between [$before getName]\
    and [$after getName], [um $cost] um more scan wire"
}
stop_on_failures
foreach inst $inserted_cells {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$iterm getNet] eq "NULL" && [[$iterm getMTerm] getIoType] eq "INPUT" } {
      puts "function_eco: FAIL [$inst getName]/[[$iterm getMTerm] getName] is left open"
      lappend failures "open input on [$inst getName]"
    }
  }
}
check_chains stitched

# Hold the changed nets to the fanout limit
proc changed_nets {} {
  set changed {}
  foreach net [$::block getNets] {
    set name [$net getName]
    if { ![$net isSpecial] && (![dict exists $::start_nets $name] || [dict get $::start_nets $name] ne [net_pins $net]) } {
      lappend changed $net
    }
  }
  return $changed
}
proc check_fanout { stage } {
  foreach net [changed_nets] {
    if { [load_count $net] > $::max_fanout } {
      puts "function_eco: FAIL $stage, [$net getName] has [load_count $net] loads, over the limit of $::max_fanout"
      lappend ::failures "fanout of [$net getName]"
    }
  }
}

# Buffer the nets that the patch takes over the fanout limit
#
# A buffer on the net takes the patch's loads first and then the start loads nearest
# them, up to the limit, so that the start loads of the net keep their own driver.
proc buffer_over_limit {} {
  foreach net [changed_nets] {
    while { [load_count $net] > $::max_fanout } {
      set movable {}
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "CLK" } {
          continue
        }
        set start [dict exists $::start_cells [[$iterm getInst] getName]]
        lappend movable [list $start $iterm]
      }
      set new_loads [lmap item $movable { if { [lindex $item 0] } continue; lindex $item 1 }]
      if { $new_loads eq "" } {
        break
      }
      set x 0
      set y 0
      foreach iterm $new_loads {
        lassign [middle $iterm] load_x load_y
        incr x $load_x
        incr y $load_y
      }
      set point [list [expr { $x / [llength $new_loads] }] [expr { $y / [llength $new_loads] }]]
      set ordered [lsort -integer -index 0 [lmap item $movable {
        list [expr { [lindex $item 0] * 100000000 + [distance [middle [lindex $item 1]] $point] }] [lindex $item 1]
      }]]
      set number [incr ::fanout_buffers]
      set buffer [odb::dbInst_create $::block [$::db findMaster $::env(FUNCTION_ECO_FANOUT_BUFFER)] "eco_fanout_buffer_$number"]
      set output [odb::dbNet_create $::block "eco_fanout_net_$number"]
      lappend ::inserted_cells $buffer
      dict set ::anchors [$buffer getName] $point
      if { [place_cell $buffer {*}$point] eq "" } {
        return
      }
      set moved 0
      foreach item [lrange $ordered 0 [expr { $::max_fanout - 1 }]] {
        set iterm [lindex $item 1]
        $iterm disconnect
        $iterm connect $output
        incr moved
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      puts "function_eco: buffered [$net getName] by [$buffer getName] ($::env(FUNCTION_ECO_FANOUT_BUFFER)), which takes\
        $moved of its loads, [llength $new_loads] of them the patch's; [$net getName] now has [load_count $net]"
    }
  }
}

# Move the patch's loads off input ports onto the port's buffer
#
# Every input port of the start database drives only its port buffer, as the flow left
# it, and sign-off fails a port that meets logic directly.
proc move_port_loads {} {
  foreach bterm [$::block getBTerms] {
    if { [$bterm getIoType] ne "INPUT" } {
      continue
    }
    set net [$bterm getNet]
    if { $net eq "NULL" } {
      continue
    }
    set buffered ""
    set moving {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![dict exists $::start_cells [$inst getName]] } {
        lappend moving $iterm
      } elseif { [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
        set buffered [[$inst findITerm X] getNet]
      }
    }
    if { $moving eq "" } {
      continue
    }
    if { $buffered eq "" } {
      puts "function_eco: FAIL the patch loads port [$bterm getName], which has no port buffer to take the loads"
      lappend ::failures "port [$bterm getName]"
      continue
    }
    foreach iterm $moving {
      $iterm disconnect
      $iterm connect $buffered
      puts "function_eco: moved [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from port [$bterm getName]\
        to its buffer's net [$buffered getName]"
    }
  }
}
move_port_loads
stop_on_failures
buffer_over_limit
stop_on_failures
check_fanout connected
stop_on_failures
step_done "clock, scan enable and stitch"

# Report the worst slack through the patch's cells
proc report_new_logic { stage } {
  set through {}
  set into {}
  foreach inst $::inserted_cells {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if { [$inst findITerm CLK] eq "NULL" || [get_property $pin direction] eq "output" } {
        lappend through $pin
      } elseif { [get_property $pin lib_pin_name] ne "CLK" } {
        lappend into $pin
      }
    }
  }
  foreach mode {func shift} {
    foreach corner {slow fast} {
      foreach kind {max min} {
        set paths {}
        if { [llength $through] } {
          lappend paths {*}[find_timing_paths -path_delay $kind -scenes ${mode}_$corner -through $through]
        }
        if { [llength $into] } {
          lappend paths {*}[find_timing_paths -path_delay $kind -scenes ${mode}_$corner -to $into]
        }
        set worst ""
        foreach path $paths {
          if { $worst eq "" || [get_property $path slack] < $worst } {
            set worst [get_property $path slack]
            set end [get_full_name [get_property $path endpoint]]
          }
        }
        set check [expr { $kind eq "max" ? "setup" : "hold" }]
        if { $worst eq "" } {
          puts "function_eco: new logic, $stage, $mode $corner: no $check path is timed"
        } else {
          puts [format "function_eco: new logic, %s, %s %s: worst %s slack %+.3f ns at %s" $stage $mode $corner \
            $check $worst $end]
        }
      }
    }
  }
}

# Lock and release the placed start cells
proc lock_start_cells {} {
  set held {}
  foreach inst [$::block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $::start_cells [$inst getName]] } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  return $held
}
proc release_cells { held } {
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# Repair setup, then hold, and legalize the new cells. The start cells are marked
# dont_touch, so that the repairs size only new cells, and locked besides, since the
# sizing pushes unlocked neighbours aside.
proc repair_and_legalize {} {
  set held [lock_start_cells]
  set kept {}
  foreach inst [$::block getInsts] {
    if { [dict exists $::start_cells [$inst getName]] && ![$inst isDoNotTouch] } {
      $inst setDoNotTouch 1
      lappend kept $inst
    }
  }
  repair_timing -setup -setup_margin [dict get $::margins setup] -skip_last_gasp {*}$::env(ECO_SETUP_ARGS) -verbose
  repair_timing -hold -hold_margin [dict get $::margins hold] {*}$::env(ECO_HOLD_ARGS) -verbose
  foreach inst $kept {
    $inst setDoNotTouch 0
  }
  detailed_placement
  release_cells $held
  check_placement -verbose
}

# List the added cells, and fail on any start cell changed
proc list_changes { stage } {
  set ::inserted {}
  set changed 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if { ![dict exists $::start_cells $name] } {
      lappend ::inserted $name
      continue
    }
    lassign [dict get $::start_cells $name] start_master x y orient
    if { $start_master ne $master } {
      puts "function_eco: FAIL $stage, the start cell $name was resized from $start_master to $master"
      incr changed
    } elseif { [list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]] } {
      puts "function_eco: FAIL $stage, the start cell $name moved from ([um $x], [um $y]) to\
        ([um [lindex [$inst getLocation] 0]], [um [lindex [$inst getLocation] 1]]) um"
      incr changed
    }
  }
  foreach name [dict keys $::start_cells] {
    if { [$::block findInst $name] eq "NULL" } {
      puts "function_eco: FAIL $stage, the start cell $name ([lindex [dict get $::start_cells $name] 0]) was removed"
      incr changed
    }
  }
  foreach entry $::new_cells {
    if { [find_inst [lindex $entry 0]] eq "NULL" } {
      puts "function_eco: FAIL $stage, the patch's cell [lindex $entry 0] was removed"
      incr changed
    }
  }
  if { $changed } {
    lappend ::failures "$changed start or patch cells changed"
  }
}

# Note every cell's master and place and every net's pins
proc note_cells {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}
proc note_nets {} {
  set nets [dict create]
  foreach net [$::block getNets] {
    if { ![$net isSpecial] } {
      dict set nets [$net getName] [net_pins $net]
    }
  }
  return $nets
}

# Route again the nets that changed since the notes
set route_arguments [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $reports/6_1_function_eco_drc.rpt -verbose 1]
proc route_changes { stage nets cells } {
  set touched [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if { [dict exists $cells $name] && [dict get $cells $name] eq [list [[$inst getMaster] getName] \
         {*}[$inst getLocation] [$inst getOrient]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] } {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
  set rerouted {}
  foreach net [$::block getNets] {
    set name [$net getName]
    if { [$net isSpecial] } {
      continue
    }
    if { [dict exists $touched $name] || ![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net] } {
      lappend rerouted $name
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts "function_eco: $stage, [llength $rerouted] nets to route again"
  foreach name $rerouted {
    puts "function_eco: $stage, route again $name"
  }
  lappend ::rerouted {*}$rerouted
  global_route -end_incremental
  detailed_route {*}$::route_arguments

  # Repair antennas with the start cells locked
  set antenna_violations [check_antennas -report_file $::env(REPORTS_DIR)/6_1_function_eco_antennas.log]
  set round 0
  while { $antenna_violations != 0 && $round < $::env(FUNCTION_ECO_ANTENNA_ROUNDS) } {
    incr round
    puts "function_eco: $stage, antenna repair, round $round, on $antenna_violations nets"
    set held [lock_start_cells]
    repair_antennas $::env(FUNCTION_ECO_DIODE_CELL)
    release_cells $held
    detailed_route {*}$::route_arguments
    set antenna_violations [check_antennas -report_file $::env(REPORTS_DIR)/6_1_function_eco_antennas.log]
  }
  if { $antenna_violations != 0 } {
    puts "function_eco: FAIL $stage, $antenna_violations antenna violations after $round rounds of repair"
    lappend ::failures "antenna violations"
  } else {
    puts "function_eco: $stage, no antenna violation after $round rounds of repair"
  }
  set violations [detailed_route_num_drvs]
  if { $violations != 0 } {
    puts "function_eco: FAIL $stage, the router left $violations design rule violations, see\
      $::env(REPORTS_DIR)/6_1_function_eco_drc.rpt"
    lappend ::failures "design rule violations"
  }
  if { ![design_is_routed -verbose] } {
    puts "function_eco: FAIL $stage, the design has unrouted or open nets after detailed routing"
    lappend ::failures "unrouted nets"
  }
  list_changes $stage
}

# List the checks under their margins
proc short_of_margins { stage } {
  set short {}
  foreach mode {func shift} {
    foreach corner {slow fast} {
      foreach check {setup hold} {
        if { [info exists ::worst($stage,$mode,$corner,$check)]
             && $::worst($stage,$mode,$corner,$check) < [dict get $::margins $check] } {
          lappend short "$mode $corner $check"
        }
      }
    }
  }
  return $short
}

# Repair on estimates, legalize and route
report_new_logic connected
set rerouted {}
repair_and_legalize
list_changes legalized
check_fanout repaired
stop_on_failures
step_done "repair and legalize"
route_changes routed $start_nets $start_cells
stop_on_failures
step_done route

# Time the route on a fresh extraction, and repair again while a check is under its
# margin, since the estimates fall short of the routed wires
set pass 1
while 1 {
  set stage route$pass
  extract_corners $stage
  dict for {mode sdc} $modes {
    define_scenes $mode $stage
  }
  report_scenes $stage
  report_new_logic $stage
  set short [short_of_margins $stage]
  step_done "timing $stage"
  if { ![llength $short] || $pass > $::env(FUNCTION_ECO_REPAIR_ROUNDS) } {
    break
  }
  puts "function_eco: $stage, under the margins: [join $short {, }]; repair round $pass"
  incr pass
  set nets [note_nets]
  set cells [note_cells]
  global_route -start_incremental
  repair_and_legalize
  list_changes "repair round [expr { $pass - 1 }]"
  check_fanout "repair round [expr { $pass - 1 }]"
  stop_on_failures
  route_changes "repair round [expr { $pass - 1 }]" $nets $cells
  stop_on_failures
  step_done "repair round [expr { $pass - 1 }]"
}
set final_stage $stage

# List the added cells
set patch_names [lmap inst $inserted_cells { $inst getName }]
foreach name $inserted {
  set inst [$block findInst $name]
  if { $name ni $patch_names } {
    puts "function_eco: the repair added $name ([[$inst getMaster] getName])"
  }
}
foreach inst $inserted_cells {
  set place [dict get $anchors [$inst getName]]
  puts "function_eco: [$inst getName] ([[$inst getMaster] getName]) at ([um [lindex [$inst getLocation] 0]],\
    [um [lindex [$inst getLocation] 1]]) um, [um [distance [middle $inst] $place]] um from its anchor"
}
set rerouted [lsort -unique $rerouted]
puts "function_eco: [llength $inserted] cells added in all, [llength $patch_names] of the patch and the stage,\
  [expr { [llength $inserted] - [llength $patch_names] }] by the repairs; [llength $rerouted] nets routed again"

# Fill the rows again and join the supplies of the new cells
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Count the router's violations on the filled layout. The report lists one violation
# type line each, so a report with content but no such line cannot be read.
set drc_report $reports/6_1_function_eco_drc_check.rpt
drt::check_drc -output_file $drc_report
if { ![file exists $drc_report] } {
  puts "function_eco: FAIL the design rule check wrote no report"
  lappend failures "no design rule report"
} else {
  set report [open $drc_report]
  set text [read $report]
  close $report
  set violations [regexp -all -line {^\s*violation type:} $text]
  if { $violations == 0 && [string trim $text] ne "" } {
    puts "function_eco: FAIL cannot read $drc_report"
    lappend failures "unread design rule report"
  } elseif { $violations } {
    puts "function_eco: FAIL $violations design rule violations after routing, see $drc_report"
    lappend failures "design rule violations"
  } else {
    puts "function_eco: no design rule violation in $drc_report"
  }
}
step_done "fill and check"

# Fail on any pin over a limit that the start database met
count_electrical $final_stage
foreach kind {slew capacitance fanout} before $electrical(before) after $electrical($final_stage) {
  if { $after > $before } {
    puts "function_eco: FAIL $after pins over their $kind limit, against $before before"
    lappend failures "$kind limit"
  }
}
report_checks -path_delay min -scenes {func_fast shift_fast} -format end -group_path_count 5

# Compare the slacks, and fail on any left under zero
puts "function_eco: mode  corner check   before    after  margin"
foreach mode {func shift} {
  foreach corner {slow fast} {
    foreach check {setup hold} {
      if { ![info exists worst(before,$mode,$corner,$check)] || ![info exists worst($final_stage,$mode,$corner,$check)] } {
        continue
      }
      set before $worst(before,$mode,$corner,$check)
      set after $worst($final_stage,$mode,$corner,$check)
      set state [expr { $after < 0 ? "FAIL" : ($after < [dict get $margins $check] ? "under margin" : "met") }]
      puts [format "function_eco: %-5s %-6s %-5s %+7.3f  %+7.3f  %s" $mode $corner $check $before $after $state]
      if { $after < 0 } {
        lappend failures "$mode $corner $check slack $after"
      }
    }
  }
}

# Check the chains once more, now with any hold cells in them, and write their list
check_chains final
stop_on_failures
set file [open $reports/scan_chains.txt w]
dict for {index flops} $chains {
  foreach name $flops {
    puts $file "$index $name"
  }
  puts "function_eco: chain $index ([dict get $domains $index]), [llength $flops] flops"
}
close $file
puts "function_eco: wrote $reports/scan_chains.txt"

# Write the database for the final stages
write_db $results/6_1_fill.odb
puts [format "function_eco: PASS, wrote %s/6_1_fill.odb in %.0f s" $results \
  [expr { ([clock milliseconds] - $stage_start) / 1000.0 }]]
