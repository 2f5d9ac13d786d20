# ============================================================================
# scan_stitch.tcl : chains stitched by location, scan_en buffer tree
# ============================================================================

source [file join [file dirname [info script]] scan_common.tcl]

set block  [ord::get_db_block]
set chains 16

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------
# The core is cut into one vertical stripe per chain, and the flip-flops are
# taken up one stripe and down the next. pclk flip-flops lead chain 0.
set core        [$block getCoreArea]
set stripe      [expr {([$core xMax] - [$core xMin]) / $chains}]
set core_flops  {}
set apb_flops   {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set column [expr {min($chains - 1, ($x - [$core xMin]) / $stripe)}]
  set key    [expr {$column % 2 ? -$y : $y}]
  set entry  [list $column $key $inst]
  switch [scan_clock_root [$inst findITerm CLK]] {
    clk     { lappend core_flops $entry }
    pclk    { lappend apb_flops  $entry }
    default { error "scan: [$inst getName] has no clock port" }
  }
}
set core_flops [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $core_flops]] { lindex $entry 2 }]
set apb_flops  [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $apb_flops]] { lindex $entry 2 }]
set total [expr {[llength $core_flops] + [llength $apb_flops]}]

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
set members {}
set next 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$total / $chains + ($chain < $total % $chains)}]
  set list {}
  if {$chain == 0} {
    set list $apb_flops
    set length [expr {$length - [llength $apb_flops]}]
  }
  lappend list {*}[lrange $core_flops $next [expr {$next + $length - 1}]]
  incr next $length
  lappend members $list
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc new_cell {master name near} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}[$near getLocation]
  $inst setPlacementStatus PLACED
  return $inst
}

# The lockup latch holds the last pclk bit through the high phase of pclk, so
# the first clk flip-flop of the chain takes it half a period late.
set lockup ""
if {[llength $apb_flops] > 0} {
  set last   [lindex $apb_flops end]
  set lockup [new_cell DLLx1_ASAP7_75t_L scan_lockup $last]
  [$lockup findITerm CLK] connect [[$last findITerm CLK] getNet]
  [$lockup findITerm D] connect [output_net $last QN]
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set list [lindex $members $chain]
  set previous [$block findNet "scan_in\[$chain\]"]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    [$block findBTerm "scan_in\[$chain\]"] connect $previous
  }
  foreach inst $list {
    [$inst findITerm SI] connect $previous
    if {$lockup ne "" && $inst eq [lindex $apb_flops end]} {
      set previous [output_net $lockup Q]
    } else {
      set previous [output_net $inst QN]
    }
  }

  # The tie cell of the RTL gives way to a buffer from the last flip-flop.
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} { odb::dbInst_destroy [$iterm getInst] }
  }
  set buffer [new_cell BUFx2_ASAP7_75t_L "scan_out_buffer_$chain" [lindex $list end]]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
}

# ----------------------------------------------------------------------------
# scan_en tree
# ----------------------------------------------------------------------------
# Each chain gets its own tree: a buffer for every 32 flip-flops in chain
# order, a buffer for every 8 of those, and so on up to one per chain. From
# west to east, trunk buffers drive four of the chain buffers and clock gates
# each, and a root buffer drives the trunks. The tree is
# marked dont_touch, because global placement strips all buffers and repair
# would rebuild scan_en, which has no timing, as a chain of some twenty
# buffers.
set ::scan_en_tree {}

# Drives each run of size loads from a new buffer placed at their middle,
# and returns the buffers' inputs. Net and buffer take different names: a
# parasitics file reads a node of a net that shares its name with an
# instance as a pin of that instance.
proc buffer_runs {loads size master prefix} {
  set block  [ord::get_db_block]
  set inputs {}
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set run [lrange $loads $first [expr {$first + $size - 1}]]
    set x 0
    set y 0
    foreach load $run {
      lassign [[$load getInst] getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    set name "${prefix}_$first"
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
    set net  [odb::dbNet_create $block $name]
    $inst setLocation [expr {$x / [llength $run]}] [expr {$y / [llength $run]}]
    $inst setPlacementStatus PLACED
    [$inst findITerm Y] connect $net
    foreach load $run {
      $load disconnect
      $load connect $net
    }
    lappend ::scan_en_tree $inst $net
    lappend inputs [$inst findITerm A]
  }
  return $inputs
}

set scan_en [$block findNet scan_en]
set tops    {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set loads [lmap inst [lindex $members $chain] { $inst findITerm SE }]
  set loads [buffer_runs $loads 32 BUFx6f_ASAP7_75t_L scan_en_${chain}_leaf]
  set level 1
  while {[llength $loads] > 1} {
    set loads [buffer_runs $loads 8 BUFx12f_ASAP7_75t_L scan_en_${chain}_level$level]
    incr level
  }
  lappend tops {*}$loads
}

# The test enables of the clock gates get a tree of their own, in runs of
# 16 along columns of gates 30 um wide, so that no buffer drives across
# the core.
set column_width [expr {30 * [$block getDbUnitsPerMicron]}]
set gate_pins [lmap entry [lsort -index 0 [lmap iterm [$scan_en getITerms] {
  lassign [[$iterm getInst] getLocation] x y
  set column [expr {$x / $column_width}]
  if {$column % 2} { set y [expr {-$y}] }
  list [format "%04d %012d" $column [expr {$y + 500000000}]] $iterm
}]] { lindex $entry 1 }]
if {[llength $gate_pins] > 4} {
  set gate_pins [buffer_runs $gate_pins 16 BUFx6f_ASAP7_75t_L scan_en_gates_leaf]
}
lappend tops {*}$gate_pins
set tops [lmap entry [lsort -integer -index 0 [lmap iterm $tops {
  list [lindex [[$iterm getInst] getLocation] 0] $iterm
}]] { lindex $entry 1 }]
set tops [buffer_runs $tops 4 BUFx16f_ASAP7_75t_L scan_en_trunk]
set root [buffer_runs $tops [llength $tops] BUFx16f_ASAP7_75t_L scan_en_root]
[lindex $root 0] connect $scan_en
foreach object $::scan_en_tree {
  $object setDoNotTouch 1
}

set lengths [lmap list $members { llength $list }]
puts "scan: $chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flip-flops,\
  [llength $apb_flops] pclk flip-flops ahead of a lockup latch in chain 0"
