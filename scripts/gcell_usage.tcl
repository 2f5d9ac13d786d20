# ============================================================================
# gcell_usage.tcl : global-route usage and capacity of every gcell
# ============================================================================
# Runs in a layout session. GRT_DB names the database saved after global
# routing, USAGE_FILE the text file written.

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

if {[catch {read_db $::env(GRT_DB)} message]} {
  fail "cannot read $::env(GRT_DB): $message"
}
set block [ord::get_db_block]
set grid  [$block getGCellGrid]
if {$grid eq "NULL"} {
  fail "$::env(GRT_DB) holds no gcell grid"
}
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set out    [open $::env(USAGE_FILE) w]

# ----------------------------------------------------------------------------
# Die, grid lines and macros (um)
# ----------------------------------------------------------------------------
set die [$block getDieArea]
puts $out [format "die %.3f %.3f %.3f %.3f" [expr {double([$die xMin]) / $micron}] \
  [expr {double([$die yMin]) / $micron}] [expr {double([$die xMax]) / $micron}] \
  [expr {double([$die yMax]) / $micron}]]
set xs [$grid getGridX]
set ys [$grid getGridY]
puts $out "x [lmap x $xs {expr {double($x) / $micron}}]"
puts $out "y [lmap y $ys {expr {double($y) / $micron}}]"

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $out [format "macro %s %.3f %.3f %.3f %.3f" [string map {\\ ""} [$inst getName]] \
    [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}] \
    [expr {double([$box xMax]) / $micron}] [expr {double([$box yMax]) / $micron}]]
}

# ----------------------------------------------------------------------------
# Usage and capacity, one line per layer and grid row
# ----------------------------------------------------------------------------
set rows 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set name [$layer getName]
  puts $out "layer $name [string tolower [$layer getDirection]]"
  for {set j 0} {$j < [llength $ys]} {incr j} {
    set usage    {}
    set capacity {}
    for {set i 0} {$i < [llength $xs]} {incr i} {
      lappend usage    [format %g [$grid getUsage $layer $i $j]]
      lappend capacity [format %g [$grid getCapacity $layer $i $j]]
    }
    puts $out "usage $name $j $usage"
    puts $out "capacity $name $j $capacity"
    incr rows
  }
}
close $out
puts "gcell_usage: [llength $xs] x [llength $ys] gcells, $rows layer rows to $::env(USAGE_FILE)"
