# ============================================================================
# scan_en_place.tcl : scan_en tree buffers at the centre of their loads
# ============================================================================
# The scan_en tree is built after the first global placement, with each
# buffer at the centre of its loads. The full global placement then moves the
# buffers with every other cell, and a leaf buffer whose input comes from
# afar can drift to its driver and leave its 32 loads with a long wire.
# Each buffer is put back at the centre of its loads, leaves first, and
# detailed placement legalizes it.

set block [ord::get_db_block]

proc tree_level {name} {
  if {[regexp {_leaf_} $name]} { return 0 }
  if {[regexp {_level([0-9]+)_} $name -> level]} { return $level }
  if {[regexp {^scan_en_trunk_} $name]} { return 90 }
  return 99
}

set buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^scan_en_.*_buffer$} [$inst getName]]} {
    lappend buffers [list [tree_level [$inst getName]] $inst]
  }
}

set moved 0
foreach entry [lsort -integer -index 0 $buffers] {
  set inst [lindex $entry 1]
  set net  [[$inst findITerm Y] getNet]
  set x 0
  set y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
    incr count
  }
  if {$count == 0} continue
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  incr moved
}
puts "scan_en: [llength $buffers] tree buffers, $moved placed at the centre of their loads"
