# ============================================================================
# post_cts.tcl : constraints read again on the built tree, then repair
# ============================================================================

# ----------------------------------------------------------------------------
# Scan order
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] scan_reorder.tcl]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Port budgets now count from the mean arrival of each clock at its registers.
set ::clock_tree_built 1
source $::env(SLOPE_SDC)
source [file join [file dirname [info script]] spare_clocks.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
