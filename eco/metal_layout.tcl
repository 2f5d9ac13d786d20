# ============================================================================
# metal_layout.tcl : LANE_FENCE wired to spare cells
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

set start_dir $::env(METAL_START_RESULTS)
set report    [open $::env(METAL_REPORT) w]

proc note {text} {
  puts "metal: $text"
  puts $::report $text
  flush $::report
}

# ----------------------------------------------------------------------------
# Start database
# ----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $start_dir/6_final.odb
read_sdc $start_dir/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
set_thread_count 4

set block [ord::get_db_block]

# Every cell with its master and place, fill included
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
note "start cells [dict size $start_cells]"

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
# Names come from the netlist, where a bus bit of a port is plain and other
# brackets are escaped in the database.
proc find_object {kind name} {
  set object [$::block find$kind $name]
  if {$object eq "NULL"} {
    set object [$::block find$kind [string map {[ \\[ ] \\]} $name]]
  }
  return $object
}

set touched_nets [dict create]
proc touch {net} {
  if {$net ne "NULL"} { dict set ::touched_nets [$net getName] $net }
}

set used [dict create]
proc metal_connect {inst_name pin net_name} {
  set inst [find_object Inst $inst_name]
  if {$inst eq "NULL"} { error "metal: no cell $inst_name" }
  set net [find_object Net $net_name]
  if {$net eq "NULL"} {
    if {![string match "metal_eco_*" $net_name]} { error "metal: no net $net_name" }
    set net [odb::dbNet_create $::block $net_name]
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "metal: no pin $pin on $inst_name" }
  set held_inst [$inst isDoNotTouch]
  $inst setDoNotTouch 0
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
  $inst setDoNotTouch $held_inst
  touch $net
  if {[string match "spare_*" [$inst getName]]} { dict set ::used [$inst getName] 1 }
}

# The layers open to the new wires, so that the fix changes as few masks as
# it can
set_routing_layers -signal $::env(METAL_LAYERS)
global_route -start_incremental
source $::env(METAL_PATCH)
note "spares used [dict size $used], nets touched [dict size $touched_nets]"

# ----------------------------------------------------------------------------
# Base layers
# ----------------------------------------------------------------------------
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $start_cells $name]} {
    note "added $name"
    incr changed
  } elseif {$now ne [dict get $start_cells $name]} {
    note "changed $name"
    incr changed
  }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
  note "cell count [llength [$block getInsts]] against [dict size $start_cells]"
  incr changed
}
note "cells added, moved or resized $changed"
if {$changed} { error "metal: the base layers changed" }

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Only the touched nets lose their wires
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

write_db $::env(RESULTS_DIR)/5_1_grt.odb
detailed_route -output_drc $::env(REPORTS_DIR)/metal_route_drc.rpt -verbose 1

global_connect
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Slack of every pin that gained a connection
foreach name [dict keys $used] {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isSpecial] || ![$iterm isInputSignal]} continue
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    foreach kind {max min} {
      set path [lindex [find_timing_paths -through [get_pins $pin] -path_delay $kind] 0]
      if {$path ne ""} {
        note [format "slack %s %-32s %8.1f ps" $kind $pin [get_property $path slack]]
      }
    }
  }
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
close $report
