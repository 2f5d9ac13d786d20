# ============================================================================
# path_classes_run.tcl : path classes of a routed design at SS
# ============================================================================
# Runs in a layout session on the final database with its parasitics.
# RESULTS_DIR names the flow's results folder and SDC_FILE the functional
# constraints. Prints the table of report_path_classes (path_classes.tcl).

proc setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set results  [setting RESULTS_DIR build/flow/results/asap7/slope_t1/base]
set sdc      [setting SDC_FILE constraints/slope_t1_func.sdc]
set limit    [setting CLASS_LIMIT 100]
set platform $::env(FLOW_HOME)/platforms/asap7

foreach library [concat \
    [glob $platform/lib/NLDM/*_LVT_SS_*] \
    [glob $platform/lib/NLDM/*_SLVT_SS_*]] {
  read_liberty $library
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $results/6_final.odb
read_spef $results/6_final.spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] path_classes.tcl]
report_path_classes "routed design, SS, $sdc" $limit
