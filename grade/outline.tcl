# ============================================================================
# outline.tcl : die and core outline of the 1050 MHz grade
# ============================================================================
# The grade drops into the slot of release 1.2: the die and core of the
# block's routed base revision, not an outline sized from its own netlist.
# The core starts 1.08 um (4 rows) inside the die and spans 620 rows of
# 0.27 um and 4,897 sites of 0.054 um, as the block's outline script gives
# for the 1.2 netlist (specification, section 11.5).

set core_margin 1.08
set core_width  264.438
set core_height 167.40

# Share of the core that the floorplan check expects the grade's cells and
# macros to fill before placement: 56.2% at the trial (run g1), as the
# block's own outline gives for its netlist
set utilization 0.56

set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_margin $core_margin \
  [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts [format "outline: die %.3f x %.3f um, core %.3f x %.2f um, utilization %.1f%%" \
  $die_width $die_height $core_width $core_height [expr {100.0 * $cell_area / ($core_width * $core_height)}]]
