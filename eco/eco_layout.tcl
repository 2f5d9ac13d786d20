# ============================================================================
# eco_layout.tcl : SLICE_CAUSAL edits on the routed base
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] .. flow scan_common.tcl]
source $::env(ECO_PATCH)

set base_dir $::env(ECO_BASE_RESULTS)
set report   [open $::env(ECO_REPORT) w]

proc note {text} {
  puts "eco: $text"
  puts $::report $text
  flush $::report
}

# ----------------------------------------------------------------------------
# Base database
# ----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $base_dir/6_final.odb
read_sdc $base_dir/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
set_thread_count 4

set db    [ord::get_db]
set block [ord::get_db_block]

# Base cells with their status and place, to hold them and to restore them
set base_status [dict create]
set base_place  [dict create]
foreach inst [$block getInsts] {
  dict set base_status [$inst getName] [$inst getPlacementStatus]
  dict set base_place  [$inst getName] [$inst getLocation]
}
note "base cells [dict size $base_status]"

# Cells and nets that the base holds (the scan_en tree) are held again once
# repair is over.
set held_insts {}
set held_nets  {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} { lappend held_insts [$inst getName] }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} { lappend held_nets [$net getName] }
}

proc is_fill {inst} {
  regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

set touched_nets [dict create]
proc touch {net} {
  if {$net ne "NULL"} { dict set ::touched_nets [$net getName] $net }
}

# A dont_touch net refuses new pins, so the hold is lifted for the edit.
proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
  touch $net
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------
set new_insts {}
foreach entry [concat $eco_flops $eco_cells] {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} { error "eco: could not create $name ($master)" }
  foreach {pin net} $pins {
    attach $inst $pin [find_net $net]
  }
  lappend new_insts $inst
}

foreach entry $eco_reconnects {
  lassign $entry name pin net
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco: no cell $name" }
  attach $inst $pin [find_net $net]
}

set removed 0
foreach name $eco_removed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco: no cell $name" }
  foreach iterm [$inst getITerms] {
    if {![$iterm isSpecial]} { touch [$iterm getNet] }
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  incr removed
}
note "cells added [llength $new_insts] (flops [llength $eco_flops]), removed $removed, pins reconnected [llength $eco_reconnects]"

# ----------------------------------------------------------------------------
# Places of the new cells
# ----------------------------------------------------------------------------
# Each cell goes to the centre of the placed pins that it connects. Cells
# that only see other new cells take their places in later rounds.
proc pin_centre {inst placed} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isSpecial]} continue
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net getName] eq "scan_en"} continue
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![dict exists $placed [$neighbour getName]]} continue
      set box [$other getBBox]
      if {[$box dx] == 0} { set box [$neighbour getBBox] }
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} { return {} }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

set placed $base_status
set waiting $new_insts
for {set round 0} {$round < 8 && [llength $waiting] > 0} {incr round} {
  set later {}
  set found {}
  foreach inst $waiting {
    set centre [pin_centre $inst $placed]
    if {$centre eq {}} {
      lappend later $inst
    } else {
      lappend found $inst $centre
    }
  }
  foreach {inst centre} $found {
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] PLACED
  }
  set waiting $later
}
if {[llength $waiting] > 0} {
  error "eco: no place for [llength $waiting] new cells"
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
# Clock nets with flip-flop sinks, each by the clock gate or port behind its
# buffers
proc clock_origin {net} {
  while {1} {
    if {[llength [$net getBTerms]] > 0} { return [[lindex [$net getBTerms] 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return [$inst getName] }
    if {![regexp {^(BUF|INV)} $master]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
}

set leaves [dict create]
foreach net [$block getNets] {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks [$iterm getInst]
    }
  }
  if {[llength $sinks] > 0} {
    dict lappend leaves [clock_origin $net] [list $net $sinks]
  }
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# Nearest sink of the leaf nets behind the register's own gate or port
foreach entry $eco_flops {
  lassign $entry name master pins gate port
  set inst   [$block findInst $name]
  set origin [expr {$gate ne "" ? $gate : $port}]
  if {$origin eq ""} { error "eco: no clock gate or clock port found for $name" }
  if {![dict exists $leaves $origin]} { error "eco: no clock leaf behind $origin" }
  set best ""
  set best_distance 0
  foreach leaf [dict get $leaves $origin] {
    lassign $leaf net sinks
    foreach sink $sinks {
      if {[lsearch -exact $new_insts $sink] >= 0} continue
      set d [distance $inst $sink]
      if {$best eq "" || $d < $best_distance} {
        set best $net
        set best_sink $sink
        set best_distance $d
      }
    }
  }

  # A flip-flop far from every sink of its gate would hang a long branch on
  # the gate's net, which delays the base registers behind it and breaks
  # their hold, so it goes beside the nearest sink instead.
  if {$best_distance > 10000} {
    $inst setLocation {*}[$best_sink getLocation]
    note "placed $name beside [$best_sink getName], [format %.1f [expr {$best_distance / 1000.0}]] um from its pins"
    set best_distance 0
  }
  attach $inst CLK $best
  if {[clock_origin [[$inst findITerm CLK] getNet]] ne $origin} {
    error "eco: $name is not clocked behind $origin"
  }
  note "clock $name -> [$best getName] (origin $origin, nearest sink [format %.1f [expr {$best_distance / 1000.0}]] um)"
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The chains are traced from each scan input: a flip-flop's QN feeds the SI
# of the next one, the lockup latch or the scan output buffer, through the
# hold buffers of the scan path.
proc chain_next {net} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      if {$pin eq "SI" || ([$inst getName] eq "scan_lockup" && $pin eq "D")} {
        return $iterm
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
          && ![string match scan_out_buffer* [$inst getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

proc trace_chains {} {
  set chains [dict create]
  for {set chain 0} {[$::block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while {[set iterm [chain_next $net]] ne ""} {
      set inst [$iterm getInst]
      if {[$inst getName] eq "scan_lockup"} {
        set net [[$inst findITerm Q] getNet]
      } else {
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
      }
    }
    dict set chains $chain $flops
  }
  return $chains
}

set chains [trace_chains]
set member [dict create]
dict for {chain flops} $chains {
  foreach inst $flops { dict set member $inst $chain }
}
note "scan chains before: [dict values [dict map {chain flops} $chains { llength $flops }]]"

# Scan flip-flops of one clock port, synchronizer stages being no scan
# flip-flops and so never chosen
proc scan_candidates {port} {
  set found {}
  dict for {inst chain} $::member {
    if {[scan_clock_root [$inst findITerm CLK]] eq $port} { lappend found $inst }
  }
  return $found
}

foreach entry $eco_flops {
  lassign $entry name master pins gate port
  set inst [$block findInst $name]
  if {![info exists candidates($port)]} { set candidates($port) [scan_candidates $port] }

  # Ten nearest flip-flops of the clock; the shortest of their chains
  set near [lrange [lsort -integer -index 0 [lmap flop $candidates($port) {
    list [distance $inst $flop] $flop
  }]] 0 9]
  set best ""
  foreach pair $near {
    set flop  [lindex $pair 1]
    set chain [dict get $member $flop]
    set length [llength [dict get $chains $chain]]
    if {$best eq "" || $length < $best_length} {
      set best $flop
      set best_length $length
    }
  }
  if {$best eq ""} { error "eco: no scan flip-flop of $port near $name" }
  set chain [dict get $member $best]

  # The new flip-flop goes in just ahead of the chosen one, so the hold
  # buffers on the scan path into that one stay where they are.
  if {[[$inst findITerm QN] getNet] eq "NULL"} {
    attach $inst QN [find_net "[$inst getName]_QN"]
  }
  attach $inst SI [[$best findITerm SI] getNet]
  attach $best SI [[$inst findITerm QN] getNet]

  # scan_en from the nearest leaf buffer of the same chain
  set best_enable ""
  foreach buffer [$block getInsts] {
    if {![string match "scan_en_${chain}_leaf_*_buffer" [$buffer getName]]} continue
    set d [distance $inst $buffer]
    if {$best_enable eq "" || $d < $enable_distance} {
      set best_enable [[$buffer findITerm Y] getNet]
      set enable_distance $d
    }
  }
  attach $inst SE $best_enable

  set chains [trace_chains]
  dict set member $inst $chain
  note "scan $name -> chain $chain ahead of [$best getName], scan_en [$best_enable getName]"
}
note "scan chains after:  [dict values [dict map {chain flops} $chains { llength $flops }]]"

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
# Each new cell takes the free run of fill nearest to its target, in its
# own or a nearby row, and only the fill under it is taken out. The base is
# locked while the legalizer checks the result.
set rows [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  set site [$row getSite]
  dict set rows $row_y [list $row_x [expr {$row_x + [$row getSiteCount] * [$site getWidth]}] \
    [$site getWidth] [$row getOrient]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_bottom [tcl::mathfunc::min {*}[dict keys $rows]]

# Runs of abutting fill cells in each row, as {start end cells}
set fill_runs [dict create]
foreach inst [$block getInsts] {
  if {![is_fill $inst]} continue
  set box [$inst getBBox]
  dict lappend fill_runs [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
dict for {y fills} $fill_runs {
  set runs {}
  foreach fill [lsort -integer -index 0 $fills] {
    lassign $fill x0 x1 inst
    if {[llength $runs] > 0 && [lindex $runs end 1] == $x0} {
      lset runs end 1 $x1
      lset runs end 2 [concat [lindex $runs end 2] [list $inst]]
    } else {
      lappend runs [list $x0 $x1 [list $inst]]
    }
  }
  dict set fill_runs $y $runs
}

proc place_in_fill {inst} {
  set width [[$inst getMaster] getWidth]
  lassign [$inst getLocation] target_x target_y
  set best ""
  set nearest [expr {int(round(double($target_y - $::row_bottom) / $::row_height))}]
  for {set step -40} {$step <= 40} {incr step} {
    set y [expr {$::row_bottom + ($nearest + $step) * $::row_height}]
    if {![dict exists $::fill_runs $y]} continue
    set runs [dict get $::fill_runs $y]
    set dy [expr {abs($y - $target_y)}]
    lassign [dict get $::rows $y] row_x row_end site_width orient
    set index 0
    foreach run $runs {
      lassign $run x0 x1
      if {$x1 - $x0 >= $width} {
        set x [expr {max($x0, min($target_x, $x1 - $width))}]
        set x [expr {$row_x + (($x - $row_x + $site_width - 1) / $site_width) * $site_width}]
        if {$x + $width <= $x1} {
          set cost [expr {abs($x - $target_x) + $dy}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $y $index $x $orient]
          }
        }
      }
      incr index
    }
  }
  if {$best eq ""} { error "eco: no free run of fill near [$inst getName]" }
  lassign $best cost y index x orient

  # Fill under the cell goes; the rest of the run stays free for others.
  set runs [dict get $::fill_runs $y]
  lassign [lindex $runs $index] x0 x1 fills
  set kept {}
  set gone 0
  foreach fill $fills {
    set box [$fill getBBox]
    if {[$box xMax] > $x && [$box xMin] < $x + $width} {
      odb::dbInst_destroy $fill
      incr gone
    } else {
      lappend kept $fill
    }
  }
  set left  {}
  set right {}
  foreach fill $kept {
    if {[[$fill getBBox] xMax] <= $x} { lappend left $fill } else { lappend right $fill }
  }
  set pieces {}
  if {$x > $x0} { lappend pieces [list $x0 $x $left] }
  if {$x + $width < $x1} { lappend pieces [list [expr {$x + $width}] $x1 $right] }
  dict set ::fill_runs $y [lreplace $runs $index $index {*}$pieces]

  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $gone
}

proc legalize {insts} {
  set gone 0
  foreach inst $insts { incr gone [place_in_fill $inst] }
  set movable [dict create]
  foreach inst $insts { dict set movable [$inst getName] 1 }
  foreach inst [$::block getInsts] {
    if {![dict exists $movable [$inst getName]] && [$inst getPlacementStatus] ne "NONE"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::base_status $name]} {
      $inst setPlacementStatus [dict get $::base_status $name]
    } elseif {![is_fill $inst]} {
      $inst setPlacementStatus PLACED
    }
  }
  return $gone
}

set fill_removed [legalize $new_insts]
note "fill removed for the new cells: $fill_removed"

# ----------------------------------------------------------------------------
# Nearest copies
# ----------------------------------------------------------------------------
# A base signal that the new cells read may have buffered copies; each pin
# takes the copy whose driver stands nearest.
proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

set recopied 0
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || ![dict exists $eco_copies [$net getName]]} continue
    set best ""
    foreach name [dict get $eco_copies [$net getName]] {
      set copy [$block findNet $name]
      if {$copy eq "NULL" || [set driver [driver_inst $copy]] eq ""} continue
      set d [distance $inst $driver]
      if {$best eq "" || $d < $best_distance} {
        set best $copy
        set best_distance $d
      }
    }
    if {$best ne "" && $best ne $net} {
      attach $inst [[$iterm getMTerm] getName] $best
      incr recopied
    }
  }
}
note "pins moved to a nearer buffered copy: $recopied"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Base cells and the nets that the edit left alone are held, so repair can
# only buffer the touched nets and size the new cells. Slew and load come
# first, as the mask gates of a lane all read one flip-flop.
foreach inst [$block getInsts] {
  if {[dict exists $base_status [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
  if {![dict exists $touched_nets [$net getName]] && ![$net isSpecial]} { $net setDoNotTouch 1 }
}
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }

# The repairs legalize their buffers as they go, which would shift base
# cells aside, so the base is locked until the buffers are placed in fill.
foreach inst [$block getInsts] {
  if {[dict exists $base_status [$inst getName]]} { $inst setPlacementStatus LOCKED }
}
repair_design

# Each repair runs only where slack is missed, so no buffer is spent on
# margin.
if {[sta::worst_slack -max] < 0} {
  repair_timing -setup -sequence buffer -skip_pin_swap -skip_gate_cloning -skip_remap \
    -skip_vt_swap -skip_cell_moves -setup_margin 0
}
if {[sta::worst_slack -min] < $::env(HOLD_SLACK_MARGIN)} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_pin_swap -skip_gate_cloning \
    -skip_remap -skip_vt_swap -skip_cell_moves
}
report_worst_slack -max
report_worst_slack -min

# Repair buffers are renamed so that the change can be listed by name.
set buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    $inst rename "eco_buffer_[expr {[llength $buffers] + 1}]"
    lappend buffers $inst
    foreach iterm [$inst getITerms] {
      if {![$iterm isSpecial]} { touch [$iterm getNet] }
    }
  }
}
note "repair buffers [llength $buffers]"
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $base_status $name]} { $inst setPlacementStatus [dict get $base_status $name] }
}
foreach net [$block getNets] { $net setDoNotTouch 0 }
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach name $held_insts {
  if {[set inst [$block findInst $name]] ne "NULL"} { $inst setDoNotTouch 1 }
}
foreach name $held_nets {
  if {[set net [$block findNet $name]] ne "NULL"} { $net setDoNotTouch 1 }
}
if {[llength $buffers] > 0} {
  note "fill removed for the buffers: [legalize $buffers]"
}

# Base cells must stand where they stood. Fill is rebuilt around the new
# cells and is not counted.
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[is_fill $inst]} continue
  if {[dict exists $base_place $name] && [$inst getLocation] ne [dict get $base_place $name]} {
    incr moved
    note "moved $name"
  }
}
note "base cells moved $moved"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Every net whose pins changed or moved loses its wires and is routed anew.
foreach inst [concat $new_insts $buffers] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isSpecial]} { touch [$iterm getNet] }
  }
}
set rerouted 0
dict for {name net} $touched_nets {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
note "nets rerouted $rerouted"
global_route -end_incremental

# The global route of the revision, for the per-channel overflow check
write_db $::env(RESULTS_DIR)/5_1_grt.odb
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

# ----------------------------------------------------------------------------
# Fill and save
# ----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

write_db $::env(RESULTS_DIR)/6_1_fill.odb
close $report
