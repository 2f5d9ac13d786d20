# ============================================================================
# scan_swap.tcl : scan flip-flops in place of plain ones
# ============================================================================
# OpenROAD's scan_replace fails on asap7, so the swap is done on the
# database. Chains are stitched after the first global placement.

source [file join [file dirname [info script]] scan_common.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Floorplan as sized
# ----------------------------------------------------------------------------
# Utilization is judged on the outline before scan flops grow the cells.
write_def $::env(RESULTS_DIR)/2_2_floorplan_macro.def

# ----------------------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx[0-9]_ASAP7_75t_} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set synchronizers [scan_synchronizers $flops]
puts "scan: [llength $flops] flip-flops, [llength $synchronizers] synchronizer stages left out"

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# The database refuses a master with other pins, so each flip-flop is
# replaced by a new SDFH under the same name. CLK, D and QN carry over, SE
# goes to scan_en now and SI stays open until the chains are stitched.
set scan_en [$block findNet scan_en]
set swapped 0
foreach inst $flops {
  if {$inst in $synchronizers} continue
  set name [$inst getName]
  regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavor
  set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$master eq "NULL"} {
    error "scan: no scan flip-flop for [[$inst getMaster] getName]"
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $scan_en
  incr swapped
}
puts "scan: $swapped flip-flops swapped"

# ----------------------------------------------------------------------------
# Clock gate test enables
# ----------------------------------------------------------------------------
# Synthesis ties the test enable of each gate that it infers low. In shift
# every gate must pass the clock, so each test enable goes to scan_en, and
# tie cells left without a load are removed.
set retied 0
set ties {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  set tie ""
  if {$net ne "NULL"} {
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal] && [string match TIE* [[[$pin getInst] getMaster] getName]]} {
        set tie [$pin getInst]
      }
    }
  }
  if {$net ne "NULL" && $tie eq ""} continue
  if {$tie ne ""} {
    lappend ties $tie
    $test_enable disconnect
  }
  $test_enable connect $scan_en
  incr retied
}
set unloaded 0
foreach tie [lsort -unique $ties] {
  set output ""
  foreach pin [$tie getITerms] {
    if {[$pin isOutputSignal]} { set output $pin }
  }
  set net [$output getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    incr unloaded
  }
}
puts "scan: $retied clock gate test enables tied to scan_en, $unloaded tie cells removed"

set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]] && $inst ni $synchronizers} { incr plain }
}
if {$plain > 0} {
  error "scan: $plain flip-flops have no scan twin"
}
