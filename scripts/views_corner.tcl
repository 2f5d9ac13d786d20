# ============================================================================
# views_corner.tcl : parasitics and timing model at one corner
# ============================================================================

set spef_file $::env(VIEW_SPEF)
set lib_file  $::env(VIEW_LIB)

# ----------------------------------------------------------------------------
# Libraries and design
# ----------------------------------------------------------------------------
# Only this corner's libraries are read, because with a second corner in the
# session a fast model can take the slow clock-to-output times.
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(VIEW_DB)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The platform's rules hold one process corner, model 0.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $spef_file
read_spef $spef_file

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The test controls are held by case analysis, as in sign-off. Port budgets
# count from the mean clock arrival of the built tree.
unset -nocomplain ::env(SLOPE_TEST_FREE)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
write_timing_model -library_name [file rootname [file tail $lib_file]] $lib_file
