# ============================================================================
# check_place.tcl : constraints and timing of a placed design
# ============================================================================
# Run through the flow's run target with CHECK_MODE set to func or shift,
# and CHECK_STAGE to a later saved step than 3_place if wanted.

set mode  $::env(CHECK_MODE)
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "3_place"}]
set sdc  [dict get {func slope_t1_func.sdc shift slope_t1_shift.sdc} $mode]
set sdc  [file join [file dirname $::env(SLOPE_SDC)] $sdc]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(SET_RC_TCL)
if {$mode eq "func"} {
  write_def $::env(RESULTS_DIR)/$stage.def
}
set ::clock_tree_built [expr {$stage ne "3_place"}]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Every object query of the constraints must find something. Sign-off holds
# the test controls by case analysis, so the check does too.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command strict_$command
  proc $command {args} [string map [list @ $command] {
    set found [strict_@ {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      error "@ [join $args] matches nothing"
    }
    return $found
  }]
}
unset -nocomplain ::env(SLOPE_TEST_FREE)
read_sdc $sdc
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ""
  rename strict_$command $command
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
puts $text

# Once port delays name a reference pin, the check also lists input ports
# that drive nothing (pprot, unused pwdata bits). They end no path and are
# left out here; OpenSTA does not list them.
set block [ord::get_db_block]
set unconstrained {}
foreach line [split $text \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" &&
      ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)} continue
  lappend unconstrained $name
}
if {[llength $unconstrained] > 0} {
  error "$mode: [llength $unconstrained] unconstrained endpoints"
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
