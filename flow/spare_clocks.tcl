# ============================================================================
# spare_clocks.tcl : spare flip-flops onto nearby clk leaves
# ============================================================================
# Sourced once the tree is built and the constraints are read. A spare
# flip-flop's data stays tied, so any leaf of clk serves it, gated or not.
# Each one takes the leaf with the nearest sink among the leaves that clock
# no port register and no macro, one spare a leaf where the count allows.
# Spares hung on the few ungated leaves, three or four to a leaf and far from
# some of them, made those leaves late enough to break the clk port skew and
# the macros' clock offset in trial layouts.

set block [ord::get_db_block]

# The root of a clock net, through buffers, inverters and clock gates
proc spare_clock_root {net} {
  for {set step 0} {$step < 40} {incr step} {
    set name [$net getName]
    if {$name eq "clk_root" || $name eq "clk" || $name eq "pclk"} {
      return $name
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set next ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {A CLK}} {
        set next [$iterm getNet]
      }
    }
    if {$next eq ""} { return "" }
    set net $next
  }
  return ""
}

# Registers at the ports
set port_cells [concat \
  [get_fanout -from [get_ports {coef_valid coef_sob coef_data* strm_ready}] -endpoints_only -only_cells] \
  [get_fanin -to [get_ports {coef_ready strm_valid strm_data* strm_kind* strm_lane* strm_tag* strm_pass* strm_bytes* strm_len* strm_dist*}] -startpoints_only -only_cells]]
array set port_register {}
foreach cell $port_cells {
  set inst [$block findInst [get_full_name $cell]]
  if {$inst ne "NULL"} {
    set port_register([$inst getName]) 1
  }
}
if {[array size port_register] == 0} {
  error "spare_clocks: no register found at the ports"
}

# Leaves of clk with the places of their sinks
set leaves {}
set barred 0
foreach net [$block getNets] {
  if {![string match "clknet_leaf_*" [$net getName]]} continue
  if {[spare_clock_root $net] ne "clk_root"} continue
  set sinks {}
  set open 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [info exists port_register([$inst getName])]} {
      set open 0
      break
    }
    lappend sinks {*}[$inst getLocation]
  }
  if {$open} {
    lappend leaves [list $net $sinks]
  } else {
    incr barred
  }
}
if {[llength $leaves] == 0} {
  error "spare_clocks: no open leaf of clk"
}

set spares {}
foreach inst [$block getInsts] {
  if {[string match "spare_*" [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    lappend spares $inst
  }
}
set per_leaf [expr {int(ceil(double([llength $spares]) / [llength $leaves]))}]

# Each spare flip-flop's CLK
array set taken {}
set joined 0
set worst_d 0
foreach inst $spares {
  set clock_pin [$inst findITerm CLK]
  if {[$clock_pin getNet] ne "NULL"} {
    error "spare_clocks: [$inst getName]/CLK is already on [[$clock_pin getNet] getName]"
  }
  lassign [$inst getLocation] fx fy
  set best ""
  set best_d 1e18
  foreach leaf $leaves {
    lassign $leaf net sinks
    if {[info exists taken([$net getName])] && $taken([$net getName]) >= $per_leaf} continue
    foreach {x y} $sinks {
      set d [expr {abs($x - $fx) + abs($y - $fy)}]
      if {$d < $best_d} {
        set best_d $d
        set best $net
      }
    }
  }
  if {$best eq ""} {
    error "spare_clocks: every open clk leaf is full"
  }
  $clock_pin connect $best
  incr taken([$best getName])
  set worst_d [expr {max($worst_d, $best_d)}]
  incr joined
}
puts [format "spare_clocks: %d spare flip-flops on %d of %d open clk leaves (%d barred), at most %d each, %.1f um at most from a sink" \
  $joined [array size taken] [llength $leaves] $barred $per_leaf [expr {double($worst_d) / [$block getDefUnits]}]]
