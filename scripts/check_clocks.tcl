# ============================================================================
# check_clocks.tcl : clock insertion delay, skew and SLVT share
# ============================================================================
# Runs in a layout session on the final database. RESULTS_DIR names the
# flow's results folder. SKEW_LIMIT, LATENCY_LIMIT, MACRO_OFFSET_LIMIT (ps) and
# SLVT_LIMIT (%) may be set to tighten the check. The insertion limit applies to the mean over
# every clk register, which is the edge the port budgets count from.

proc setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

set results        [setting RESULTS_DIR build/flow/results/asap7/slope_t1/base]
set skew_limit     [setting SKEW_LIMIT 30]
set latency_limit  [setting LATENCY_LIMIT 385]
set slvt_limit     [setting SLVT_LIMIT 28]
set offset_limit   [setting MACRO_OFFSET_LIMIT 40]
set platform       $::env(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------------
# Libraries and design
# ----------------------------------------------------------------------------
set libraries [concat \
  [glob -nocomplain $platform/lib/NLDM/*_LVT_SS_*] \
  [glob -nocomplain $platform/lib/NLDM/*_SLVT_SS_*]]
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  lappend libraries $platform/lib/NLDM/$macro.lib
}
foreach library $libraries {
  if {[catch {read_liberty $library} message]} {
    fail "cannot read $library: $message"
  }
}
if {[catch {read_db $results/6_final.odb} message]} {
  fail "cannot read $results/6_final.odb: $message"
}

# The SDC gives port budgets from the clocks' mean arrival, so it is read
# once the tree is in place and the parasitics are known.
if {[catch {
  source $platform/setRC.tcl
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
} message]} {
  fail "extraction failed: $message"
}
if {[catch {read_sdc [setting SDC_FILE constraints/slope_t1_func.sdc]} message]} {
  fail "cannot read the constraints: $message"
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Clock arrival at a pin
# ----------------------------------------------------------------------------
# Every register and macro takes the rising edge at time 0 through a tree
# that does not invert, so the rising arrival at its pin is its insertion
# delay.
proc arrival {pin} {
  set worst {}
  foreach vertex [$pin vertices] {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path ne "NULL"} {
      set time [sta::time_sta_ui [$path arrival]]
      if {$worst eq {} || $time > $worst} {
        set worst $time
      }
    }
  }
  return $worst
}

proc clock_pins_of {cells} {
  set pins {}
  foreach cell $cells {
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_clock"] {
      lappend pins $pin
    }
  }
  return $pins
}

# One table row: count, min, mean, max and skew of the arrivals
set rows {}
set failed {}
proc summarize {label pins} {
  global rows failed
  set times {}
  foreach pin $pins {
    set time [arrival $pin]
    if {$time ne {}} {
      lappend times $time
    }
  }
  if {[llength $times] == 0} {
    lappend failed "$label has no clocked pins"
    lappend rows [list $label 0 - - - -]
    return {}
  }
  set times [lsort -real $times]
  set sum 0.0
  foreach time $times {
    set sum [expr {$sum + $time}]
  }
  set low  [lindex $times 0]
  set high [lindex $times end]
  set mean [expr {$sum / [llength $times]}]
  lappend rows [list $label [llength $times] $low $mean $high [expr {$high - $low}]]
  list $low $mean $high [expr {$high - $low}]
}

# ----------------------------------------------------------------------------
# Register groups
# ----------------------------------------------------------------------------
proc port_registers {clock inputs outputs} {
  set cells {}
  foreach cell [concat \
      [get_fanout -from [get_ports $inputs] -endpoints_only -only_cells] \
      [get_fanin -to [get_ports $outputs] -startpoints_only -only_cells]] {
    if {[get_full_name $cell] ne ""} {
      lappend cells $cell
    }
  }
  set registers {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set clock_pin([get_full_name $pin]) $pin
  }
  foreach pin [clock_pins_of [lsort -unique $cells]] {
    if {[info exists clock_pin([get_full_name $pin])]} {
      lappend registers $pin
    }
  }
  return $registers
}

set block  [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
set macro_clock_pins {}
foreach name $macros {
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    if {[regexp {^(clk|rclk|wclk)$} [get_property $pin lib_pin_name]]} {
      lappend macro_clock_pins $pin
    }
  }
}

set clk_ports  [port_registers clk {coef_valid coef_sob coef_data* strm_ready} \
  {coef_ready strm_valid strm_data* strm_kind* strm_lane* strm_tag* strm_pass* strm_bytes* strm_len* strm_dist*}]
set pclk_ports [port_registers pclk {paddr* psel penable pwrite pwdata* pstrb* pprot*} \
  {pready prdata* pslverr}]
set clk_all    [all_registers -clock clk  -edge_triggered -clock_pins]
set pclk_all   [all_registers -clock pclk -edge_triggered -clock_pins]

lassign [summarize "clk port registers"   $clk_ports]        - - - clk_port_skew
lassign [summarize "clk all registers"    $clk_all]          - clk_mean
lassign [summarize "clk macro clock pins" $macro_clock_pins] - - macro_latest
lassign [summarize "pclk APB registers"   $pclk_ports]       - - - pclk_port_skew
summarize "pclk all registers"   $pclk_all

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------
set cells 0
set slvt  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  fail "no placed standard cells"
}
set slvt_share [expr {100.0 * $slvt / $cells}]

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
puts [format "%-22s %6s %9s %9s %9s %9s" group pins "min ps" "mean ps" "max ps" "skew ps"]
foreach row $rows {
  lassign $row label count low mean high skew
  if {$count == 0} {
    puts [format "%-22s %6d %9s %9s %9s %9s" $label 0 - - - -]
  } else {
    puts [format "%-22s %6d %9.1f %9.1f %9.1f %9.1f" $label $count $low $mean $high $skew]
  }
}
puts [format "SLVT share: %d of %d placed cells, %.2f%%" $slvt $cells $slvt_share]

# Each macro is clocked ahead of the registers as useful skew, also behind
# its clock gate; the latest macro pin gives the smallest offset.
if {$clk_mean ne {} && $macro_latest ne {}} {
  set macro_offset [expr {$clk_mean - $macro_latest}]
  puts [format "smallest macro offset: %.1f ps ahead of the clk registers' mean" $macro_offset]
  if {$macro_offset < $offset_limit} {
    lappend failed [format "a macro clock pin is only %.1f ps ahead of the registers, under %s ps" \
      $macro_offset $offset_limit]
  }
}

if {[llength $macro_clock_pins] != 22} {
  lappend failed "[llength $macro_clock_pins] macro clock pins, 22 expected"
}
if {$clk_port_skew ne {} && $clk_port_skew > $skew_limit} {
  lappend failed [format "clk port skew %.1f ps over %s ps" $clk_port_skew $skew_limit]
}
if {$pclk_port_skew ne {} && $pclk_port_skew > $skew_limit} {
  lappend failed [format "pclk port skew %.1f ps over %s ps" $pclk_port_skew $skew_limit]
}
if {$clk_mean ne {} && $clk_mean > $latency_limit} {
  lappend failed [format "mean clk insertion %.1f ps over %s ps" $clk_mean $latency_limit]
}
if {$slvt_share > $slvt_limit} {
  lappend failed [format "SLVT share %.2f%% over %s%%" $slvt_share $slvt_limit]
}

if {[llength $failed] > 0} {
  fail [join $failed ", "]
}
puts "PASS: port skew within $skew_limit ps, mean clk insertion within $latency_limit ps,\
  macros at least $offset_limit ps ahead, SLVT within $slvt_limit%"
exit 0
