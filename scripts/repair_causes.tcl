# ============================================================================
# repair_causes.tcl : layout-added cells of a database by cause
# ============================================================================
# Run with DB_FILE set. Hold buffers are followed through their chain to the
# first pin that is not another hold buffer, and counted by what that pin is.

read_db $::env(DB_FILE)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Cause of a cell by its name
# ----------------------------------------------------------------------------
proc cause_of {name master} {
  switch -regexp -- $name {
    {^hold}                  { return hold }
    {^(rebuffer|split|clone)} { return setup }
    {^(load_slew|wire|max_cap|max_length)} { return slew }
    {^(input|output)[0-9]}   { return ports }
    {^(clkbuf|clkload|clk_root|macro_clock)} { return clock_tree }
    {^scan_en_}              { return scan_enable }
    {^scan_lockup}           { return scan }
    {^(TAP|PHY|FILLER|DECAP|FILL)} { return physical }
    {^remap}                 { return remapped }
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} { return physical }
  return logic
}

# ----------------------------------------------------------------------------
# Sink class of a hold chain
# ----------------------------------------------------------------------------
proc hold_sinks {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach sink [$net getITerms] {
      if {[$sink isOutputSignal]} continue
      set other [$sink getInst]
      if {[string match hold* [$other getName]]} {
        lappend found {*}[hold_sinks $other]
        continue
      }
      set master [$other getMaster]
      set pin [[$sink getMTerm] getName]
      if {[$master isBlock]} {
        lappend found macro_input
      } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
        if {$pin eq "SI"} {
          lappend found register_scan_in
        } elseif {$pin eq "SE"} {
          lappend found register_scan_enable
        } else {
          lappend found register_data
        }
      } else {
        lappend found logic
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      lappend found output_port
    }
  }
  return $found
}

array set count {}
array set hold_class {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} continue
  set cause [cause_of $name $master]
  incr count($cause)
  if {$cause ne "hold"} continue
  # First buffer of a chain only: its driver is no hold buffer
  set input [lindex [lmap i [$inst getITerms] {expr {[$i isInputSignal] ? $i : [continue]}}] 0]
  set driver ""
  foreach i [[$input getNet] getITerms] {
    if {[$i isOutputSignal]} { set driver [[$i getInst] getName] }
  }
  if {[string match hold* $driver]} continue
  set sinks [lsort -unique [hold_sinks $inst]]
  set chain [expr {[llength [hold_sinks $inst]] > 0 ? 1 : 0}]
  set class [join $sinks +]
  if {$class eq ""} { set class none }
  incr hold_class($class)
}

# Chain length in buffers by class needs the chain walk again
array set hold_cells {}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  set sinks [lsort -unique [hold_sinks $inst]]
  set class [join $sinks +]
  if {$class eq ""} { set class none }
  incr hold_cells($class)
}

puts "cells by cause"
foreach cause [lsort [array names count]] {
  puts [format "  %-14s %7d" $cause $count($cause)]
}
puts "hold chains by what they end on (chains, buffers on such paths)"
foreach class [lsort [array names hold_class]] {
  puts [format "  %-40s %6d %7d" $class $hold_class($class) $hold_cells($class)]
}
