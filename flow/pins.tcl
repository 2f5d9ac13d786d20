# ============================================================================
# pins.tcl : port sides and layers
# ============================================================================
# The coefficient port enters the west end of the band, where the loader
# sits, and the coded stream leaves at the east end beside the packer. Both
# are on M4. Clocks, resets, APB and test ports are on M5 along the north edge.

set block [ord::get_db_block]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Band
# ----------------------------------------------------------------------------
set south_top    0
set north_bottom [ord::dbu_to_microns [$core yMax]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] < [$core yMin] + [ord::microns_to_dbu 1.0]} {
    set south_top [expr {max($south_top, [ord::dbu_to_microns [$box yMax]])}]
  } else {
    set north_bottom [expr {min($north_bottom, [ord::dbu_to_microns [$box yMin]])}]
  }
}
set band [format "%.3f-%.3f" $south_top $north_bottom]

# ----------------------------------------------------------------------------
# Sides
# ----------------------------------------------------------------------------
set_io_pin_constraint -region left:$band -pin_names [get_ports {coef_*}]
set_io_pin_constraint -region right:$band -pin_names [get_ports {strm_*}]
set_io_pin_constraint -region top:* -pin_names [get_ports {
  clk rst_n pclk presetn paddr* psel penable pwrite pwdata* pstrb* pprot* pready prdata* pslverr
  scan_en test_mode scan_in* scan_out*
}]
