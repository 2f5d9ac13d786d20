# ============================================================================
# spare_clocks.tcl : spare flip-flops onto the nearest clk leaf
# ============================================================================

set block [ord::get_db_block]

# Leaf nets of the free-running clock, by the place of their buffer
set leaves {}
foreach net [$block getNets] {
  if {![string match "clknet_leaf_*_clk_root" [$net getName]]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend leaves [list $net $x $y]
    }
  }
}
if {[llength $leaves] == 0} {
  error "spare_clocks: no leaf net of clk_root"
}

# Each spare flip-flop's CLK joins the nearest leaf that is not yet full,
# and a leaf takes as few spares as the count allows (two for 100 spares on
# about 90 leaves). In a trial layout, four spares on each of 25 leaves
# took about 200 more hold buffers than spares left unclocked.
set spares {}
foreach inst [$block getInsts] {
  if {[string match "spare_*" [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    lappend spares $inst
  }
}
set per_leaf [expr {int(ceil(double([llength $spares]) / [llength $leaves]))}]
array set taken {}
set joined 0
foreach inst $spares {
  set clock_pin [$inst findITerm CLK]
  if {[$clock_pin getNet] ne "NULL"} {
    error "spare_clocks: [$inst getName]/CLK is already on [[$clock_pin getNet] getName]"
  }
  lassign [$inst getLocation] fx fy
  set best ""
  set best_d 1e18
  foreach leaf $leaves {
    lassign $leaf net x y
    if {[info exists taken([$net getName])] && $taken([$net getName]) >= $per_leaf} continue
    set d [expr {abs($x - $fx) + abs($y - $fy)}]
    if {$d < $best_d} {
      set best_d $d
      set best $net
    }
  }
  if {$best eq ""} {
    error "spare_clocks: every clk leaf is full"
  }
  $clock_pin connect $best
  if {[info exists taken([$best getName])]} {
    incr taken([$best getName])
  } else {
    set taken([$best getName]) 1
  }
  incr joined
}
puts "spare_clocks: $joined spare flip-flops joined [array size taken] of [llength $leaves] clk leaves, at most $per_leaf each"
