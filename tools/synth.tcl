# ============================================================================
# synth.tcl : gatesyn synthesis of slope_t1 at the slow corner
# ============================================================================
# Inputs come from tools.mk through the environment.

set top     $::env(DESIGN_NAME)
set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The cell libraries come first, LVT ahead of SLVT, so that the first sets
# the units. The memories' typical views come last.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $::env(SYNTH_THREADS)
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# ----------------------------------------------------------------------------
# Sources and rules
# ----------------------------------------------------------------------------
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Register enables become clock gates of one cell, which the memory and lane
# gates of the RTL also use. The scan flow ties each gate's test enable to
# scan_en after the floorplan.
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -min_bits $::env(SYNTH_CLOCK_GATE_MIN_BITS)

# A run for the unit table keeps every module, with logic still optimized
# across their borders, so that each cell is counted in its unit.
if {[info exists ::env(SYNTH_BY_UNIT)] && $::env(SYNTH_BY_UNIT)} {
  set_keep_hierarchy -all -across
}

foreach dir $::env(RTL_INCLUDES) {
  read_rtl -include $dir
}
read_rtl -top $top -parameter NUM_LANES=$::env(NUM_LANES) {*}$::env(RTL_FILES)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
synthesize -stages $out_dir/stages

report_results                     > $out_dir/results.txt
report_cell_usage                  > $out_dir/cell_usage.txt
report_estimate -path_count 4      > $out_dir/estimate.txt
report_checks -path_count 20       > $out_dir/checks.txt
write_register_record              $out_dir/registers.txt
write_hints                        $out_dir/hints
write_netlist                      $out_dir/$top.v
