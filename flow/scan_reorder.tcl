# ============================================================================
# scan_reorder.tcl : chains reordered by clock leaf after the tree
# ============================================================================
# A scan path between flip-flops on two leaves of the tree has a shorter
# common clock path, so the derates take about 9 ps more of its hold slack
# than on one leaf, and hold repair then buffers it. Once the tree is built,
# each chain visits its flip-flops leaf by leaf, the nearest leaf next and
# the nearest flip-flop next within a leaf. Chain membership, the pclk head
# and lockup latch of chain 0 and the last flip-flop of every chain stay.

set block [ord::get_db_block]

source [file join [file dirname [info script]] scan_common.tcl]

# Successor of every chain element: the flip-flop or latch that it drives
# through buffers, keyed by the element's name or the scan input's name
array unset ::successor
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    set source [scan_source [$inst findITerm SI]]
  } elseif {[string match DLL* $master]} {
    set source [scan_source [$inst findITerm D]]
  } else {
    continue
  }
  if {$source eq ""} continue
  if {[$source getTypeName] eq "dbBTerm"} {
    set ::successor([$source getName]) $inst
  } else {
    set ::successor([[$source getInst] getName]) $inst
  }
}

proc chain_members {chain} {
  global successor
  set members {}
  set key "scan_in\[$chain\]"
  while {[info exists successor($key)]} {
    set inst $successor($key)
    lappend members $inst
    set key [$inst getName]
  }
  return $members
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# Nearest of a list to an instance, and its index
proc nearest {from candidates} {
  set best 0
  set best_distance [distance $from [lindex $candidates 0]]
  for {set index 1} {$index < [llength $candidates]} {incr index} {
    set d [distance $from [lindex $candidates $index]]
    if {$d < $best_distance} {
      set best $index
      set best_distance $d
    }
  }
  return $best
}

set crossings_before 0
set crossings_after  0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set members [chain_members $chain]

  # Fixed head (pclk flip-flops and the lockup latch) and tail
  set head_end 0
  for {set index 0} {$index < [llength $members]} {incr index} {
    if {[string match DLL* [[[lindex $members $index] getMaster] getName]]} {
      set head_end [expr {$index + 1}]
    }
  }
  set head   [lrange $members 0 [expr {$head_end - 1}]]
  set middle [lrange $members $head_end end-1]
  set tail   [lindex $members end]

  # Leaves of the middle part
  array unset leaf_members
  set previous_leaf ""
  foreach inst $middle {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    lappend leaf_members($leaf) $inst
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} { incr crossings_before }
    set previous_leaf $leaf
  }

  # Leaf by leaf, nearest first
  set order {}
  set here [expr {[llength $head] ? [lindex $head end] : [lindex $middle 0]}]
  set leaves [array names leaf_members]
  while {[llength $leaves] > 0} {
    set best_leaf ""
    set best_distance ""
    foreach leaf $leaves {
      set candidate [lindex $leaf_members($leaf) [nearest $here $leaf_members($leaf)]]
      set d [distance $here $candidate]
      if {$best_leaf eq "" || $d < $best_distance} {
        set best_leaf $leaf
        set best_distance $d
      }
    }
    set pending $leaf_members($best_leaf)
    while {[llength $pending] > 0} {
      set index [nearest $here $pending]
      set here [lindex $pending $index]
      lappend order $here
      set pending [lreplace $pending $index $index]
    }
    set leaves [lsearch -all -inline -not -exact $leaves $best_leaf]
    incr crossings_after
  }
  incr crossings_after -1

  # Stitch again, from the net that fed the first flip-flop of the middle
  set net [[[lindex $middle 0] findITerm SI] getNet]
  foreach inst [concat $order [list $tail]] {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$inst findITerm QN] getNet]
  }
}

# Buffers that fed a scan input before and now drive nothing. Spare
# buffers are dont_touch and drive nothing by design.
set removed 1
set unloaded 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    if {[$inst isDoNotTouch]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    incr removed
    incr unloaded
  }
}
puts "scan reorder: $chain chains, leaf changes along the chains $crossings_before before and $crossings_after after, $unloaded unloaded buffers removed"
