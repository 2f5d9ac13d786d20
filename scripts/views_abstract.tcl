# ============================================================================
# views_abstract.tcl : LEF abstract and netlist of the routed block
# ============================================================================

read_db $::env(VIEW_DB)

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# Every layer that the block uses is blocked over the whole die.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# Without supply pins. Fill, decap and tap cells carry no logic and are left
# out, as in the flow's own final netlist.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(VIEW_NETLIST)
