# ============================================================================
# verify_floorplan.tcl : macro legality and supply connections
# ============================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set core  [$block getCoreArea]
set errors {}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Each memory is fixed inside the core, overlaps no other, and has its M4
# pins on M4 tracks and at least 8 nm from the nearest M5 track.
lassign [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] m4_start m4_count m4_pitch
lassign [[$block findTrackGrid [$tech findLayer M5]] getGridPatternX 0] m5_start m5_count m5_pitch

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend errors "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend errors "$name lies outside the core"
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    set m5_offset [expr {($x - $m5_start) % $m5_pitch}]
    if {($y - $m4_start) % $m4_pitch != 0 || $m5_offset < 8 || $m5_offset > $m5_pitch - 8} {
      lappend errors "$name/[[$iterm getMTerm] getName] is off its place on the M4 and M5 tracks"
      break
    }
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend errors "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  lappend errors "$open_supplies supply pins are not connected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend errors "$net grid: $message"
  }
}

if {[llength $errors] > 0} {
  foreach error $errors { puts "floorplan: $error" }
  error "floorplan: [llength $errors] problems"
}
puts "floorplan: [llength $macros] macros legal, supplies connected"
