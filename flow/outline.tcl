# ============================================================================
# outline.tcl : die and core outline sized from the netlist
# ============================================================================

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
set utilization      0.56
set width_to_height  1.6

# Rows are 0.27 um and M4 tracks 0.048 um apart. A core that starts 4 rows
# above the die edge and spans a multiple of 8 rows plus 4 puts its top edge
# on an M4 track and its bottom edge half a track off, so that macros abutting
# either edge, upright at the top and mirrored at the bottom, have their pins
# on tracks.
set row_height       0.27
set site_width       0.054
set core_margin      1.08
set row_step         8
set row_offset       4

# ----------------------------------------------------------------------------
# Areas of the netlist
# ----------------------------------------------------------------------------
set block      [ord::get_db_block]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# core area = (cells + macros) / utilization, width = 1.6 x height
set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {sqrt($core_area / $width_to_height)}]
set core_width  [expr {$core_height * $width_to_height}]

set rows        [expr {$row_step * round(($core_height / $row_height - $row_offset) / $row_step) + $row_offset}]
set core_height [expr {$rows * $row_height}]
set sites       [expr {round($core_area / $core_height / $site_width)}]
set core_width  [expr {$sites * $site_width}]

set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]
set core_right  [expr {$core_margin + $core_width}]
set core_top    [expr {$core_margin + $core_height}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_margin $core_margin $core_right $core_top]

puts [format "outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um (%d rows), utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $rows \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
