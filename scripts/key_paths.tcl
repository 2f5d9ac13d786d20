# ============================================================================
# key_paths.tcl : worst paths through macros and clock gate enables
# ============================================================================
# Runs in a layout session on a routed database with the flow's parasitics,
# at one corner (CORNER = SS or FF) and in one mode (MODE = func or shift).
# RESULTS_DIR names the flow's results folder and SDC_DIR the folder of the
# mode's constraints (constraints/ by default). Setup paths are reported at
# SS and hold paths at FF.

proc setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set results  [setting RESULTS_DIR build/flow/results/asap7/slope_t1/base]
set corner   [setting CORNER SS]
set mode     [setting MODE func]
set sdc_dir  [setting SDC_DIR constraints]
set platform $::env(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------------
# Libraries, database and constraints
# ----------------------------------------------------------------------------
foreach library [concat \
    [glob $platform/lib/NLDM/*_LVT_${corner}_*] \
    [glob $platform/lib/NLDM/*_SLVT_${corner}_*]] {
  read_liberty $library
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $results/6_final.odb
read_spef $results/6_final.spef
set ::clock_tree_built 1
read_sdc $sdc_dir/slope_t1_$mode.sdc
set_propagated_clock [all_clocks]

set check [expr {$corner eq "FF" ? "min" : "max"}]
puts "corner $corner, mode $mode, [expr {$check eq "max" ? "setup" : "hold"}] paths"

# ----------------------------------------------------------------------------
# Groups of endpoints and startpoints
# ----------------------------------------------------------------------------
set macro_inputs  {}
set macro_outputs {}
foreach cell [get_cells -hierarchical *u_macro] {
  foreach pin [get_pins -of_objects $cell] {
    if {[regexp {(clk)$} [get_full_name $pin]]} continue
    if {[get_property $pin direction] eq "input"} {
      lappend macro_inputs $pin
    } else {
      lappend macro_outputs $pin
    }
  }
}

set memory_gates  {}
set context_gates {}
set other_gates   {}
foreach cell [get_cells -hierarchical *] {
  if {![string match ICG* [get_property $cell ref_name]]} continue
  set enable [get_pins -of_objects $cell -filter "lib_pin_name == ENA"]
  set name [get_full_name $cell]
  if {[regexp {u_(coef_buf|flags|segment|fifo)} $name]} {
    lappend memory_gates $enable
  } else {
    set context 0
    foreach register [get_fanout -from [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"] -endpoints_only -only_cells] {
      if {[string match *context_state* [get_full_name $register]]} { set context 1 }
    }
    if {$context} { lappend context_gates $enable } else { lappend other_gates $enable }
  }
}

proc worst {label args} {
  puts "=== $label"
  report_checks -path_delay $::check -group_path_count 1 -digits 1 -fields {slew cap} {*}$args
}

worst "into a macro" -to $macro_inputs
worst "out of a macro" -from $macro_outputs
worst "enable of a memory gate" -to $memory_gates
worst "enable of an MQ coder context gate" -to $context_gates
worst "enable of another gate" -to $other_gates
# A coder's out_ready is the segment writer's ready_q, which the flat netlist
# keeps as a register of that name.
worst "enable from out_ready of a coder" -from [get_cells -hierarchical *u_segment_writer.ready_q*] \
  -to [concat $context_gates $other_gates]
