# ============================================================================
# outline.tcl : frozen die and core outline
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The core was sized at the RTL freeze of release 1.1, from its netlist, at
# 56% utilization and 1.6 : 1, and is held at that size: a later netlist
# keeps the die and the macro places of the released revisions. 620 rows is
# a multiple of 8 plus 4, so that macros abutting either core edge, upright
# at the top and mirrored at the bottom, have their M4 pins on tracks.
set site_width  0.054
set row_height  0.27
set core_margin 1.08
set sites       4897
set rows        620

# Target of the floorplan check, within its tolerance
set utilization 0.56

set core_width  [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]
set core_right  [expr {$core_margin + $core_width}]
set core_top    [expr {$core_margin + $core_height}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_margin $core_margin $core_right $core_top]

# ----------------------------------------------------------------------------
# Utilization of this netlist
# ----------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

puts [format "outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um (%d rows), utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $rows \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
