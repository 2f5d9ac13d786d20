# ============================================================================
# scan_common.tcl : clock and synchronizer queries for scan
# ============================================================================

# The net an input pin reads, followed back through buffers and inverters;
# returns the driving instance terminal, the port, or an empty string.
proc scan_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [lindex [$net getBTerms] 0]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver $pin }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|INV|HB)} [$master getName]]} { return $driver }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# Name of the clock port behind a clock pin, through buffers and clock gates
proc scan_clock_root {iterm} {
  set source [scan_source $iterm]
  while {$source ne ""} {
    if {[$source getTypeName] eq "dbBTerm"} { return [$source getName] }
    set inst [$source getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} { return "" }
    if {[[$source getMTerm] getName] ne "GCLK"} { return "" }
    set source [scan_source [$inst findITerm CLK]]
  }
  return ""
}

# What a pin's fan-in cone starts from, through up to depth gates: a clock
# root for each register, the name of each port, or deep or macro.
proc scan_cone {iterm depth} {
  set found {}
  set net [$iterm getNet]
  if {$net eq "NULL"} { return {} }
  foreach bterm [$net getBTerms] {
    lappend found "port [$bterm getName]"
  }
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal]} continue
    set inst [$pin getInst]
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      lappend found macro
    } elseif {[regexp {^(DFF|SDF|DLL|DHL)} $name]} {
      lappend found "clock [scan_clock_root [$inst findITerm CLK]]"
    } elseif {$depth == 0} {
      lappend found deep
    } else {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend found {*}[scan_cone $input [expr {$depth - 1}]]
        }
      }
    }
  }
  return [lsort -unique $found]
}

# Flip-flops of the two-stage synchronizers: a first stage reads only
# registers of another clock, or an asynchronous reset port, and a second
# stage reads the first. Both stay out of the chains.
proc scan_synchronizers {flops} {
  set first {}
  foreach inst $flops {
    set root    [scan_clock_root [$inst findITerm CLK]]
    set sources [scan_cone [$inst findITerm D] 4]
    if {[llength $sources] == 0} continue
    set foreign 1
    foreach source $sources {
      lassign $source kind name
      if {!(($kind eq "port" && $name in {rst_n presetn}) ||
            ($kind eq "clock" && $name ne "" && $name ne $root))} {
        set foreign 0
      }
    }
    if {$foreign} { dict set first $inst 1 }
  }
  set found [dict keys $first]
  foreach inst $flops {
    set source [scan_source [$inst findITerm D]]
    if {$source ne "" && [$source getTypeName] eq "dbITerm" && [dict exists $first [$source getInst]]} {
      lappend found $inst
    }
  }
  return [lsort -unique $found]
}
