# ============================================================================
# pre_cts.tcl : core-centre clock root, memories clocked early
# ============================================================================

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

# ----------------------------------------------------------------------------
# Memory clock pins
# ----------------------------------------------------------------------------
# Every memory is clocked ahead of the registers around it, as useful skew.
# The memories need 50 ps of hold on every input, which the registers that
# launch into them do not give without buffers. The offset and its setup
# cost are derived in the specification, section 5.1. The tree builds the
# latency as skew and then removes it.
set memory_offset -60
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
      lappend memory_clocks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}
set_clock_latency $memory_offset $memory_clocks
puts "memory clocks: [llength $memory_clocks] pins planned $memory_offset ps from the registers"
