# Clock tree preparation

set block [ord::get_db_block]

# Find the port at the root of a net, through buffers, muxes and clock gates
proc clock_source { net } {
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" } {
      return ""
    }
    set next "NULL"
    foreach input {A0 CLK A} {
      if { [$driver findITerm $input] != "NULL" } {
        set next [[$driver findITerm $input] getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

# Take a macro's aim from SRAM_CLOCK_EARLY_BY_MACRO, a list of macro names and times, where a
# grade sets one for each bank, and from SRAM_CLOCK_EARLY otherwise
proc macro_clock_early { name } {
  if { [info exists ::env(SRAM_CLOCK_EARLY_BY_MACRO)] && [dict exists $::env(SRAM_CLOCK_EARLY_BY_MACRO) $name] } {
    return [dict get $::env(SRAM_CLOCK_EARLY_BY_MACRO) $name]
  }
  return $::env(SRAM_CLOCK_EARLY)
}

# Find the read ports of the macros on core_clk: a clock pin whose own port
# has data outputs that feed registers
set ::scheduled_clock_pins {}
foreach macro [$block getInsts] {
  if { ![[$macro getMaster] isBlock] } {
    continue
  }
  foreach port {A B} {
    set clock [$macro findITerm ${port}_CLK]
    if { $clock == "NULL" || [$clock getNet] == "NULL" } {
      continue
    }
    set reads 0
    foreach iterm [$macro getITerms] {
      if { [string match ${port}_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] != "NULL"
           && [llength [[$iterm getNet] getITerms]] > 1 } {
        incr reads
      }
    }
    if { $reads > 0 && [clock_source [$clock getNet]] == "core_clk" } {
      lappend ::scheduled_clock_pins \
        [list [$macro getName] ${port}_CLK [[$clock getNet] getName] core_clk [macro_clock_early [$macro getName]]]
    }
  }
}
if { [llength $::scheduled_clock_pins] != 6 } {
  utl::error FLW 150 "Found [llength $::scheduled_clock_pins] read clock pins of macros on core_clk, not 6."
}

# Take the scheduled clock pins off the tree, which then balances the registers alone
foreach entry $::scheduled_clock_pins {
  lassign $entry macro pin net
  [[$block findInst $macro] findITerm $pin] disconnect
  puts "Clock tree: $macro/$pin taken off $net for the skew schedule"
}
