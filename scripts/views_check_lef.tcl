# ============================================================================
# views_check_lef.tcl : supply and signal pins of the LEF abstract
# ============================================================================

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

read_lef [glob $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_*.lef]
read_lef $::env(VIEW_LEF)

set masters [[lindex [[ord::get_db] getLibs] end] getMasters]
if {[llength $masters] != 1} {
  fail "$::env(VIEW_LEF) holds [llength $masters] macros, 1 expected"
}
set master [lindex $masters 0]
set width  [$master getWidth]
set height [$master getHeight]

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------
foreach {name type} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    fail "no pin $name"
  }
  if {[$mterm getSigType] ne $type} {
    fail "$name is of use [$mterm getSigType], $type expected"
  }
}

# ----------------------------------------------------------------------------
# Signal pins by edge
# ----------------------------------------------------------------------------
set edges [dict create west 0 east 0 south 0 north 0]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  set box [$mterm getBBox]
  if {[$box xMin] == 0} {
    dict incr edges west
  } elseif {[$box xMax] == $width} {
    dict incr edges east
  } elseif {[$box yMin] == 0} {
    dict incr edges south
  } elseif {[$box yMax] == $height} {
    dict incr edges north
  } else {
    fail "pin [$mterm getName] does not reach the block's edge"
  }
}

set signals [tcl::mathop::+ {*}[dict values $edges]]
if {$signals == 0} {
  fail "no signal pins"
}
puts "[$master getName]: VDD and VSS present, $signals signal pins ([join [lmap {edge count} $edges {list $edge $count}] {, }])"
