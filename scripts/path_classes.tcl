# ============================================================================
# path_classes.tcl : setup endpoints of clk by path class
# ============================================================================
# Defines report_path_classes LABEL ?LIMIT_PS?, which prints, for each class
# of section 11.3 of the specification, the number of clk endpoints whose
# setup slack is below zero, the number below LIMIT_PS (default 100), and
# the worst slack with its endpoint. It runs in a layout session once the
# constraints are read and the parasitics are set or estimated:
#
#   mq_loop        registers of the MQ coders (u_coder_*), their state loop
#   context_gate   clock-gate enables whose gated clock reaches a coder's
#                  context state
#   segment_in     inputs of the segment-buffer macros
#   macro_in       inputs of the other macros
#   strm_ready     paths from the port strm_ready
#   coef_port      paths from or to the coefficient port
#   other          every other clk endpoint
#
# A path counts once, in the first class that it matches, in the order
# above, except that a path from strm_ready or the coefficient port counts
# in that class whatever its endpoint.

proc path_class_gates {} {
  set context_gates {}
  foreach cell [get_cells -hierarchical -quiet *] {
    if {![string match ICG* [get_property $cell ref_name]]} continue
    set gclk [get_pins -quiet -of_objects $cell -filter "lib_pin_name == GCLK"]
    if {[llength $gclk] == 0} continue
    foreach register [get_fanout -from $gclk -endpoints_only -only_cells] {
      if {[string match *context_state* [get_full_name $register]]} {
        lappend context_gates [get_full_name $cell]/ENA
        break
      }
    }
  }
  return $context_gates
}

proc path_class {start end context_gates} {
  if {$start eq "strm_ready"} { return strm_ready }
  if {[string match coef_* $start] || [string match coef_* $end]} { return coef_port }
  if {[lsearch -exact $context_gates $end] >= 0} { return context_gate }
  if {[regexp {\.u_segment\.u_macro/} $end]} { return segment_in }
  if {[regexp {\.u_macro/} $end]} { return macro_in }
  if {[regexp {u_coder_} $end]} { return mq_loop }
  return other
}

proc report_path_classes {label {limit 100}} {
  set classes {mq_loop context_gate segment_in macro_in strm_ready coef_port other}
  set context_gates [path_class_gates]
  foreach class $classes {
    set failing($class) 0
    set near($class) 0
    set worst($class) ""
    set worst_end($class) "-"
  }
  set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
              -slack_max [expr {$limit * 1.0}] -sort_by_slack]
  foreach path $ends {
    set end [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    set end_clock [get_property $path endpoint_clock]
    if {$end_clock eq "" || [get_full_name $end_clock] ne "clk"} continue
    set slack [get_property $path slack]
    set class [path_class $start $end $context_gates]
    incr near($class)
    if {$slack < 0} { incr failing($class) }
    if {$worst($class) eq "" || $slack < $worst($class)} {
      set worst($class) $slack
      set worst_end($class) $end
    }
  }
  puts "path classes: $label, clk setup, [llength $context_gates] context gates"
  puts [format "path classes: %-13s %8s %8s %9s  %s" class "<0" "<$limit" worst endpoint]
  foreach class $classes {
    set value [expr {$worst($class) eq "" ? "-" : [format "%.1f" $worst($class)]}]
    puts [format "path classes: %-13s %8d %8d %9s  %s" $class $failing($class) $near($class) $value $worst_end($class)]
  }
}
