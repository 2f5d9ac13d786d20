# ============================================================================
# pre_cts.tcl : core-centre clock root, memory clock pins off the tree
# ============================================================================

source [file join [file dirname [info script]] macro_clocks.tcl]
macro_clocks_detach

# ----------------------------------------------------------------------------
# Core clock root
# ----------------------------------------------------------------------------
# clk enters at the north edge. A buffer at the core centre takes every load
# of the port net, so that the tree grows from the centre to the lane clock
# gates and registers, and the port drives one wire to it.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set port_net [$block findNet clk]
set root_net [odb::dbNet_create $block clk_root]
$root_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}
set root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_L] clk_root_buffer]
$root setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
$root setPlacementStatus PLACED
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $root_net
