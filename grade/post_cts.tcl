# ============================================================================
# post_cts.tcl : the block's steps after the clock tree, with path classes
# ============================================================================
# The block's post_cts.tcl, with the setup endpoints of clk reported by path
# class (specification, section 11.3) on the built tree before and after the
# repair.

set flow_dir  [file join [file dirname [info script]] .. flow]
set repo_dir  [file join [file dirname [info script]] ..]

# ----------------------------------------------------------------------------
# Scan order
# ----------------------------------------------------------------------------
source [file join $flow_dir scan_reorder.tcl]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Port budgets now count from the mean arrival of each clock at its registers.
set ::clock_tree_built 1
source $::env(SLOPE_SDC)
source [file join $flow_dir spare_clocks.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
source [file join $repo_dir scripts path_classes.tcl]
report_path_classes "clock tree built, before repair" 100
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
report_path_classes "clock tree built, after repair" 100
