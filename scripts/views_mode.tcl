# ============================================================================
# views_mode.tcl : constraints of one mode on the routed tree
# ============================================================================

# ----------------------------------------------------------------------------
# Libraries and design
# ----------------------------------------------------------------------------
set corners [dict keys $::env(VIEW_SPEFS)]
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env(VIEW_LIBS_$corner) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(VIEW_DB)

dict for {corner spef_file} $::env(VIEW_SPEFS) {
  read_spef -corner $corner $spef_file
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Each port budget is written with the register that the mode's constraints
# pick as the mean clock arrival of this layout, at both corners.
unset -nocomplain ::env(SLOPE_TEST_FREE)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(VIEW_MODE_SDC)
