# ============================================================================
# check_channels.tcl : routing overflow and SRAM pin violations per channel
# ============================================================================
# Runs in a layout session. RESULTS_DIR names the flow's results
# folder. DRC_REPORT, if set, is read in place of a fresh check of the final
# layout, whose report goes to CHECK_DIR. CAPACITY_SCALE (default 1) scales
# every gcell's track capacity.

set results   [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build/flow/results/asap7/slope_t1/base"}]
set scale     [expr {[info exists ::env(CAPACITY_SCALE)] ? $::env(CAPACITY_SCALE) : 1.0}]
set pin_reach 1.0
set min_gap   1.0

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc um {value} {
  expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------
# A channel is the gap east of a macro up to the next macro beside it, or up
# to the core edge, where it is at least min_gap wide. Its name comes from
# the units of the macros on either side and the row they sit in.
proc macro_unit {name} {
  set name [string map {\\ ""} $name]
  if {[regexp {g_lane\[(\d+)\]} $name -> lane]} {
    return "lane$lane"
  }
  regsub {^u_} [lindex [split $name .] 0] "" unit
  return $unit
}

proc find_channels {block min_gap} {
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [$inst getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  if {[llength $macros] == 0} {
    fail "no placed macros"
  }
  set core_left   [um [$core xMin]]
  set core_right  [um [$core xMax]]
  set core_middle [expr {([um [$core yMin]] + [um [$core yMax]]) / 2}]

  set channels {}
  foreach macro $macros {
    lassign $macro name left bottom right top
    set row [expr {($bottom + $top) / 2 > $core_middle ? "north" : "south"}]
    set unit [macro_unit $name]

    # Nearest macros to the east that share part of this one's height
    set east_edge $core_right
    set neighbours {}
    foreach other $macros {
      lassign $other other_name other_left other_bottom other_right other_top
      if {$other_name eq $name || $other_left < $right - 1e-3} continue
      if {min($top, $other_top) - max($bottom, $other_bottom) <= 0} continue
      if {$other_left < $east_edge - 1e-3} {
        set east_edge $other_left
        set neighbours [list $other]
      } elseif {abs($other_left - $east_edge) < 1e-3} {
        lappend neighbours $other
      }
    }
    set low $bottom
    set high $top
    if {[llength $neighbours] > 0} {
      set low  [lindex [lsort -real [lmap other $neighbours {lindex $other 2}]] 0]
      set high [lindex [lsort -real [lmap other $neighbours {lindex $other 4}]] end]
      set low  [expr {max($low, $bottom)}]
      set high [expr {min($high, $top)}]
      set east_unit [macro_unit [lindex $neighbours 0 0]]
      if {$east_unit eq $unit} {
        set channel "${unit}_$row"
      } elseif {[string match lane* $unit]} {
        set channel "east"
      } else {
        set channel "west"
      }
    } else {
      set channel "${unit}_${row}_east_edge"
    }
    if {$east_edge - $right >= $min_gap} {
      lappend channels [list $channel $right $low $east_edge $high]
    }

    # Gap to the west core edge when nothing lies west of this macro
    set west_clear 1
    foreach other $macros {
      lassign $other other_name other_left other_bottom other_right other_top
      if {$other_name ne $name && $other_right <= $left + 1e-3
          && min($top, $other_top) - max($bottom, $other_bottom) > 0} {
        set west_clear 0
      }
    }
    if {$west_clear && $left - $core_left >= $min_gap} {
      lappend channels [list "${unit}_${row}_west_edge" $core_left $bottom $left $top]
    }
  }
  return [lsort -dictionary -index 0 $channels]
}

proc inside {x y channel} {
  lassign $channel name left bottom right top
  expr {$x >= $left && $x < $right && $y >= $bottom && $y < $top}
}

# ----------------------------------------------------------------------------
# Overflow of the global route
# ----------------------------------------------------------------------------
# A session holds one database, so the global route is read by a second run
# of this script, which prints one line of overflow for each channel.
if {[info exists ::env(CHANNEL_GRID_STAGE)]} {
  if {[catch {read_db $results/5_1_grt.odb} message]} {
    fail "cannot read $results/5_1_grt.odb: $message"
  }
  set block [ord::get_db_block]
  set grid  [$block getGCellGrid]
  if {$grid eq "NULL"} {
    fail "5_1_grt.odb holds no gcell grid"
  }
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] <= 7} {
      lappend layers $layer
    }
  }
  set die_right [[$block getDieArea] xMax]
  set die_top   [[$block getDieArea] yMax]
  set total_capacity 0
  foreach channel [find_channels $block $min_gap] {
    set cells    0
    set overflow 0
    set peak     0.0
    for {set i 0} {$i < [llength $xs]} {incr i} {
      set x0 [lindex $xs $i]
      set x1 [expr {$i + 1 < [llength $xs] ? [lindex $xs [expr {$i + 1}]] : $die_right}]
      set x  [um [expr {($x0 + $x1) / 2.0}]]
      if {![inside $x [lindex $channel 2] $channel]} continue
      for {set j 0} {$j < [llength $ys]} {incr j} {
        set y0 [lindex $ys $j]
        set y1 [expr {$j + 1 < [llength $ys] ? [lindex $ys [expr {$j + 1}]] : $die_top}]
        set y  [um [expr {($y0 + $y1) / 2.0}]]
        if {![inside $x $y $channel]} continue
        incr cells
        foreach layer $layers {
          set capacity [$grid getCapacity $layer $i $j]
          set usage    [$grid getUsage $layer $i $j]
          set total_capacity [expr {$total_capacity + $capacity}]
          set capacity [expr {floor($capacity * $scale)}]
          if {$usage > $capacity} {
            set overflow [expr {$overflow + $usage - $capacity}]
          }
          if {$capacity > 0} {
            set peak [expr {max($peak, 100.0 * $usage / $capacity)}]
          }
        }
      }
    }
    puts [format "grid %s %d %.0f %.0f" [lindex $channel 0] $cells $overflow $peak]
  }
  if {$total_capacity == 0} {
    fail "5_1_grt.odb carries no routing capacity"
  }
  exit 0
}

set env(CHANNEL_GRID_STAGE) 1
if {[catch {exec [info nameofexecutable] -exit -no_splash [info script] 2>@1} grid_log]} {
  puts $grid_log
  fail "global route overflow could not be read"
}
unset env(CHANNEL_GRID_STAGE)
foreach line [split $grid_log \n] {
  if {[lindex $line 0] eq "grid"} {
    lassign $line - name cells overflow peak
    set grid_row($name) [list $cells $overflow $peak]
  }
}

# ----------------------------------------------------------------------------
# Final layout
# ----------------------------------------------------------------------------
if {[catch {read_db $results/6_final.odb} message]} {
  fail "cannot read $results/6_final.odb: $message"
}
set block    [ord::get_db_block]
set channels [find_channels $block $min_gap]

# Signal and clock pins of every macro
set pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    lappend pins [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}

# ----------------------------------------------------------------------------
# Router violations
# ----------------------------------------------------------------------------
if {[info exists ::env(DRC_REPORT)]} {
  set drc_file $::env(DRC_REPORT)
} else {
  set check_dir [expr {[info exists ::env(CHECK_DIR)] ? $::env(CHECK_DIR) : "build/flow/checks"}]
  file mkdir $check_dir
  set drc_file $check_dir/channels_drc.rpt
  if {[catch {drt::check_drc -output_file $drc_file} message]} {
    fail "the router's checker did not run: $message"
  }
}
if {[catch {open $drc_file} handle]} {
  fail "cannot read $drc_file"
}
set markers {}
while {[gets $handle line] >= 0} {
  if {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
    lappend markers [list $x0 $y0 $x1 $y1]
  }
}
close $handle

# Markers within pin_reach of a macro pin, each given to the channel that
# holds its centre, or to "elsewhere"
set pin_markers 0
foreach marker $markers {
  lassign $marker x0 y0 x1 y1
  set near 0
  foreach pin $pins {
    lassign $pin px0 py0 px1 py1
    set dx [expr {max(0.0, max($px0 - $x1, $x0 - $px1))}]
    set dy [expr {max(0.0, max($py0 - $y1, $y0 - $py1))}]
    if {hypot($dx, $dy) <= $pin_reach} {
      set near 1
      break
    }
  }
  if {!$near} continue
  incr pin_markers
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set owner elsewhere
  foreach channel $channels {
    lassign $channel name left bottom right top
    if {$x >= $left - $pin_reach && $x <= $right + $pin_reach
        && $y >= $bottom - $pin_reach && $y <= $top + $pin_reach} {
      set owner $name
      break
    }
  }
  incr at_pins($owner)
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
puts [format "%-22s %-17s %-17s %6s %9s %7s %12s" \
  channel "x (um)" "y (um)" gcells overflow "peak %" "pin markers"]
set failed {}
foreach channel $channels {
  lassign $channel name left bottom right top
  if {![info exists grid_row($name)]} {
    lappend failed "$name has no overflow figure"
    set grid_row($name) {- - -}
  }
  lassign $grid_row($name) cells overflow peak
  set count [expr {[info exists at_pins($name)] ? $at_pins($name) : 0}]
  puts [format "%-22s %7.2f - %7.2f %7.2f - %7.2f %6s %9s %7s %12d" \
    $name $left $right $bottom $top $cells $overflow $peak $count]
  if {$overflow ne "0"} {
    lappend failed "$name overflow $overflow"
  }
  if {$count > 0} {
    lappend failed "$name $count markers at SRAM pins"
  }
}
if {[info exists at_pins(elsewhere)]} {
  puts [format "%-22s %-17s %-17s %6s %9s %7s %12d" elsewhere - - - - - $at_pins(elsewhere)]
  lappend failed "$at_pins(elsewhere) markers at SRAM pins outside the channels"
}
puts "markers read: [llength $markers] from $drc_file, at SRAM pins: $pin_markers"
if {$scale != 1.0} {
  puts "capacity scaled by $scale"
}

if {[llength $failed] > 0} {
  fail [join $failed ", "]
}
puts "PASS: [llength $channels] channels, no overflow, no violations at SRAM pins"
exit 0
