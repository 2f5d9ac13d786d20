# ============================================================================
# spares.tcl : spare cell islands, created after global placement
# ============================================================================
# Specification, section 9. Islands of spare cells are put where the logic
# is, on a grid of SPARE_PITCH um, each at the centre of the cells of its
# window, plus one at the centre of the registers of each small unit that no
# grid island reaches. No island lies within SPARE_MACRO_GAP um of a macro
# or in a channel between two macros. Every input of a spare is tied low by
# the island's TIELO cell. The flip-flops' clock pins stay open here and
# join the nearest leaf of the clk tree once it is built (spare_clocks.tcl),
# so that the spares take no part in balancing the tree. The gates, the tie
# cells and the tie nets are dont_touch, so that repair neither sizes nor
# removes them. The flip-flops stay free, because the tree builder stops on
# a dont_touch flip-flop. Detailed placement legalizes the islands with the
# other cells.

set spare_block [ord::get_db_block]

# Cells of one island, in the order they are laid out
set spare_mix {
  SDFHx1_ASAP7_75t_L  4 sdfh
  INVx1_ASAP7_75t_L   2 inv
  NAND2x1_ASAP7_75t_L 1 nand2
  NOR2x1_ASAP7_75t_L  2 nor2
  AND2x2_ASAP7_75t_L  2 and2
  OR2x2_ASAP7_75t_L   1 or2
  AO21x1_ASAP7_75t_L  2 ao21
  AO22x1_ASAP7_75t_L  1 ao22
  XOR2x1_ASAP7_75t_L  1 xor2
  BUFx2_ASAP7_75t_L   1 buf
  HB1xp67_ASAP7_75t_L 2 hb1
}
set spare_tie TIELOx1_ASAP7_75t_L

set spare_pitch     [expr {[info exists ::env(SPARE_PITCH)] ? $::env(SPARE_PITCH) : 32.0}]
set spare_macro_gap [expr {[info exists ::env(SPARE_MACRO_GAP)] ? $::env(SPARE_MACRO_GAP) : 6.0}]
set spare_channel   [expr {[info exists ::env(SPARE_CHANNEL)] ? $::env(SPARE_CHANNEL) : 12.0}]
set spare_reach     [expr {[info exists ::env(SPARE_REACH)] ? $::env(SPARE_REACH) : 42.0}]
set spare_min_share [expr {[info exists ::env(SPARE_MIN_SHARE)] ? $::env(SPARE_MIN_SHARE) : 0.25}]

proc spare_um {block value} {
  expr {double($value) / [$block getDefUnits]}
}

proc spare_dbu {block value} {
  expr {round($value * [$block getDefUnits])}
}

# Macro boxes in um
proc spare_macros {block} {
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [spare_um $block [$box xMin]] [spare_um $block [$box yMin]] \
                           [spare_um $block [$box xMax]] [spare_um $block [$box yMax]]]
    }
  }
  return $macros
}

# A point is barred where an island around it would come within gap of a
# macro or leave the core, and in a channel: between two macros that both
# lie within reach to its west and to its east at its height. The island's
# half size, in ::spare_half, counts because the rule holds for every cell.
proc spare_barred {macros x y gap reach} {
  lassign $::spare_half hx hy
  lassign $::spare_core cx0 cy0 cx1 cy1
  if {$x - $hx < $cx0 || $x + $hx > $cx1 || $y - $hy < $cy0 || $y + $hy > $cy1} {
    return 1
  }
  set west 0
  set east 0
  foreach macro $macros {
    lassign $macro x0 y0 x1 y1
    set dx [expr {max($x0 - $x, 0, $x - $x1)}]
    set dy [expr {max($y0 - $y, 0, $y - $y1)}]
    if {$dx < $gap + $hx && $dy < $gap + $hy} {
      return 1
    }
    if {$y >= $y0 && $y <= $y1} {
      if {$x1 <= $x && $x - $x1 < $reach} { set west 1 }
      if {$x0 >= $x && $x0 - $x < $reach} { set east 1 }
    }
  }
  return [expr {$west && $east}]
}

# Standard cells with their centres, in um
proc spare_logic {block} {
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set box [$inst getBBox]
    lappend cells [list [$inst getName] \
      [expr {[spare_um $block [expr {[$box xMin] + [$box xMax]}]] / 2}] \
      [expr {[spare_um $block [expr {[$box yMin] + [$box yMax]}]] / 2}] \
      [expr {[spare_um $block [$box dx]] * [spare_um $block [$box dy]]}]]
  }
  return $cells
}

# Island centres: one per grid window with enough logic, at the centre of
# the window's free cells, or at the free cell nearest it.
proc spare_sites {block cells macros pitch gap reach min_share} {
  set core [$block getCoreArea]
  set cx0 [spare_um $block [$core xMin]]
  set cy0 [spare_um $block [$core yMin]]
  set cx1 [spare_um $block [$core xMax]]
  set cy1 [spare_um $block [$core yMax]]
  set columns [expr {int(ceil(($cx1 - $cx0) / $pitch))}]
  set rows    [expr {int(ceil(($cy1 - $cy0) / $pitch))}]
  # Windows are centred on the core
  set ox [expr {$cx0 + (($cx1 - $cx0) - $columns * $pitch) / 2}]
  set oy [expr {$cy0 + (($cy1 - $cy0) - $rows * $pitch) / 2}]
  array set members {}
  foreach cell $cells {
    lassign $cell name x y area
    set i [expr {int(floor(($x - $ox) / $pitch))}]
    set j [expr {int(floor(($y - $oy) / $pitch))}]
    lappend members($i,$j) [list $x $y]
  }
  set most 0
  foreach key [array names members] {
    set most [expr {max($most, [llength $members($key)])}]
  }
  set sites {}
  foreach key [lsort [array names members]] {
    if {[llength $members($key)] < $min_share * $most} continue
    set sx 0.0
    set sy 0.0
    set free {}
    foreach point $members($key) {
      lassign $point x y
      if {[spare_barred $macros $x $y $gap $reach]} continue
      lappend free $point
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    if {[llength $free] < $min_share * $most} continue
    set mx [expr {$sx / [llength $free]}]
    set my [expr {$sy / [llength $free]}]
    if {[spare_barred $macros $mx $my $gap $reach]} {
      set best {}
      set best_d 1e9
      foreach point $free {
        lassign $point x y
        set d [expr {abs($x - $mx) + abs($y - $my)}]
        if {$d < $best_d} {
          set best_d $d
          set best $point
        }
      }
      lassign $best mx my
    }
    lappend sites [list $mx $my "grid $key"]
  }
  return $sites
}

# Centre of a unit's registers, for units that no grid island reaches
proc spare_unit_sites {block sites macros gap reach pitch} {
  set added {}
  foreach unit {u_regs u_loader u_packer} {
    set sx 0.0
    set sy 0.0
    set count 0
    foreach inst [$block getInsts] {
      if {![string match "${unit}.*" [$inst getName]]} continue
      if {![regexp {^SDFH|^DFF} [[$inst getMaster] getName]]} continue
      lassign [$inst getLocation] x y
      set sx [expr {$sx + [spare_um $block $x]}]
      set sy [expr {$sy + [spare_um $block $y]}]
      incr count
    }
    if {$count == 0} {
      error "spares: unit $unit has no register"
    }
    set mx [expr {$sx / $count}]
    set my [expr {$sy / $count}]
    set near 0
    foreach site [concat $sites $added] {
      lassign $site x y
      if {abs($x - $mx) + abs($y - $my) < $pitch / 2} { set near 1 }
    }
    if {$near} continue
    if {[spare_barred $macros $mx $my $gap $reach]} {
      puts "spares: centre of $unit at [format %.1f $mx] [format %.1f $my] um is barred"
      continue
    }
    lappend added [list $mx $my "unit $unit"]
  }
  return $added
}

# The least crowded place for an island within SPARE_SEARCH um of a site,
# by the cell area that global placement put in an island's box around it.
# An island dropped into dense logic pushes its neighbours aside, and the
# clock tree and hold repair then grow.
proc spare_clearing {cells macros gap reach x y radius} {
  array set bins {}
  foreach cell $cells {
    lassign $cell name cx cy area
    if {abs($cx - $x) > $radius + 6 || abs($cy - $y) > $radius + 3} continue
    set key "[expr {int(floor($cx))}],[expr {int(floor($cy))}]"
    if {[info exists bins($key)]} {
      set bins($key) [expr {$bins($key) + $area}]
    } else {
      set bins($key) $area
    }
  }
  set best_x $x
  set best_y $y
  set best_area 1e9
  set best_d 1e9
  for {set dx -$radius} {$dx <= $radius} {incr dx} {
    for {set dy -$radius} {$dy <= $radius} {incr dy} {
      set px [expr {$x + $dx}]
      set py [expr {$y + $dy}]
      if {[spare_barred $macros $px $py $gap $reach]} continue
      set area 0.0
      for {set i [expr {int(floor($px)) - 4}]} {$i < int(floor($px)) + 4} {incr i} {
        for {set j [expr {int(floor($py)) - 1}]} {$j <= int(floor($py)) + 1} {incr j} {
          if {[info exists bins($i,$j)]} {
            set area [expr {$area + $bins($i,$j)}]
          }
        }
      }
      set d [expr {abs($dx) + abs($dy)}]
      if {$area < $best_area - 1e-6 || (abs($area - $best_area) <= 1e-6 && $d < $best_d)} {
        set best_area $area
        set best_d $d
        set best_x $px
        set best_y $py
      }
    }
  }
  return [list $best_x $best_y $best_area]
}

# One island: its cells in two rows about the centre, inputs on the tie net
proc spare_island {block index x y mix tie_master} {
  set db [ord::get_db]
  set prefix [format "spare_%02d" $index]
  set tie_inst [odb::dbInst_create $block [$db findMaster $tie_master] "${prefix}_tielo"]
  set tie_net  [odb::dbNet_create $block "${prefix}_lo"]
  [$tie_inst findITerm L] connect $tie_net
  set insts [list $tie_inst]
  foreach {master_name count kind} $mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    for {set k 0} {$k < $count} {incr k} {
      set inst [odb::dbInst_create $block $master "${prefix}_${kind}_$k"]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL"} continue
        if {[$mterm getIoType] ne "INPUT"} continue
        $iterm connect $tie_net
      }
      lappend insts $inst
    }
  }
  # Two rows, centred on the island's point
  set width 0
  foreach inst $insts {
    set width [expr {$width + [[$inst getMaster] getWidth]}]
  }
  set row_width [expr {$width / 2}]
  set height [[$tie_inst getMaster] getHeight]
  set left [expr {[spare_dbu $block $x] - $row_width / 2}]
  set bottom [expr {[spare_dbu $block $y] - $height}]
  set cursor $left
  set row 0
  foreach inst $insts {
    if {$row == 0 && $cursor - $left >= $row_width} {
      set row 1
      set cursor $left
    }
    $inst setLocation $cursor [expr {$bottom + $row * $height}]
    $inst setPlacementStatus PLACED
    set cursor [expr {$cursor + [[$inst getMaster] getWidth]}]
    if {![regexp {^SDF} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1
  return [llength $insts]
}

# Registers with their lower left corners, in um
proc spare_registers {block} {
  set registers {}
  foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]]} continue
    if {[string match "spare_*" [$inst getName]]} continue
    lassign [$inst getLocation] x y
    lappend registers [list [$inst getName] [spare_um $block $x] [spare_um $block $y]]
  }
  return $registers
}

# The register farthest from every island, by Manhattan distance
proc spare_farthest {registers sites} {
  set worst {}
  set worst_d -1
  foreach register $registers {
    lassign $register name rx ry
    set d 1e9
    foreach site $sites {
      lassign $site x y
      set d [expr {min($d, abs($x - $rx) + abs($y - $ry))}]
    }
    if {$d > $worst_d} {
      set worst_d $d
      set worst $register
    }
  }
  return [list $worst_d $worst]
}

# Islands are added at the free point nearest the farthest register, on a
# 1 um grid, until every register has an island within SPARE_REACH um. The
# logic between the macro columns is narrow, so few registers stand on a
# free point themselves.
proc spare_cover {block registers sites macros gap reach limit} {
  set added {}
  while {1} {
    lassign [spare_farthest $registers [concat $sites $added]] d worst
    if {$d <= $limit} break
    lassign $worst name fx fy
    set best {}
    set best_d 1e9
    set span [expr {int(ceil($d))}]
    for {set dx -$span} {$dx <= $span} {incr dx} {
      for {set dy -$span} {$dy <= $span} {incr dy} {
        set e [expr {abs($dx) + abs($dy)}]
        if {$e >= $best_d} continue
        set x [expr {$fx + $dx}]
        set y [expr {$fy + $dy}]
        if {[spare_barred $macros $x $y $gap $reach]} continue
        set best_d $e
        set best [list $x $y "reach of $name"]
      }
    }
    if {$best eq "" || $best_d >= $d} {
      error "spares: no free place brings $name within $limit um of an island"
    }
    lappend added $best
  }
  return $added
}

proc spare_stage {block mix tie pitch gap reach min_share limit} {
  set db [ord::get_db]
  set width 0
  foreach {master_name count kind} $mix {
    set width [expr {$width + $count * [spare_um $block [[$db findMaster $master_name] getWidth]]}]
  }
  set row [spare_um $block [[$db findMaster $tie] getHeight]]
  set width [expr {$width + [spare_um $block [[$db findMaster $tie] getWidth]]}]
  set ::spare_half [list [expr {$width / 4 + 0.5}] [expr {$row + 0.5}]]
  set core [$block getCoreArea]
  set ::spare_core [list [spare_um $block [$core xMin]] [spare_um $block [$core yMin]] \
                         [spare_um $block [$core xMax]] [spare_um $block [$core yMax]]]

  set macros [spare_macros $block]
  set cells  [spare_logic $block]
  set sites  [spare_sites $block $cells $macros $pitch $gap $reach $min_share]
  set sites  [concat $sites [spare_unit_sites $block $sites $macros $gap $reach $pitch]]

  # Each island moves to its clearing before the reach is measured, since
  # the move can take it up to SPARE_SEARCH um away from its site. Islands
  # added for reach search SPARE_REACH_SEARCH um only, and stay put if the
  # clearing would lose the register they were added for.
  set radius [expr {[info exists ::env(SPARE_SEARCH)] ? int($::env(SPARE_SEARCH)) : 8}]
  set placed {}
  foreach site $sites {
    lassign $site x y why
    lassign [spare_clearing $cells $macros $gap $reach $x $y $radius] x y crowd
    set near 0
    foreach other $placed {
      lassign $other ox oy
      if {abs($x - $ox) + abs($y - $oy) < $pitch / 2} { set near 1 }
    }
    if {$near && [string match "unit *" $why]} continue
    lappend placed [list $x $y $why $crowd]
  }
  set registers [spare_registers $block]
  set reach_radius [expr {[info exists ::env(SPARE_REACH_SEARCH)] ? int($::env(SPARE_REACH_SEARCH)) : 3}]
  while {1} {
    set added [spare_cover $block $registers $placed $macros $gap $reach $limit]
    if {$added eq ""} break
    lassign [spare_farthest $registers $placed] d worst
    lassign $worst name rx ry
    lassign [lindex $added 0] x y why
    lassign [spare_clearing $cells $macros $gap $reach $x $y $reach_radius] cx cy crowd
    if {abs($cx - $rx) + abs($cy - $ry) > $limit} {
      lassign [spare_clearing $cells $macros $gap $reach $x $y 0] cx cy crowd
    }
    lappend placed [list $cx $cy $why $crowd]
  }
  lassign [spare_farthest $registers $placed] d worst
  puts [format "spares: farthest register %s, %.1f um from an island (limit %.1f)" [lindex $worst 0] $d $limit]

  set total 0
  set index 0
  foreach site $placed {
    lassign $site x y why crowd
    set count [spare_island $block $index $x $y $mix $tie]
    lappend cells [list "island $index" $x $y 100.0]
    puts [format "spares: island %02d at %7.2f %7.2f um, %d cells, %.1f um2 of logic under it (%s)" \
      $index $x $y $count $crowd $why]
    incr total $count
    incr index
  }
  puts "spares: $index islands, $total cells"
  if {$index == 0} {
    error "spares: no island"
  }
}

spare_stage $spare_block $spare_mix $spare_tie $spare_pitch $spare_macro_gap $spare_channel $spare_min_share \
  $spare_reach
