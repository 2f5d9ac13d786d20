# ============================================================================
# macro_clocks.tcl : memory clock pins off the tree and back
# ============================================================================

# Takes the clock pins of all memories off their nets, recording the root
# net of each, so that the tree is built for the registers alone.
proc macro_clocks_detach {} {
  set block [ord::get_db_block]
  set record {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "CLOCK" && ![regexp {^[rw]?clk$} [$mterm getName]]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      lappend record [list [$inst getName] [$mterm getName] [$net getName]]
      $iterm disconnect
    }
  }
  set ::env(SLOPE_MACRO_CLOCKS) $record
  set file [open $::env(RESULTS_DIR)/4_macro_clocks.txt w]
  puts $file [join $record \n]
  close $file
  puts "macro clocks: [llength $record] pins taken off the tree"
}

# Drives each recorded clock pin from a buffer of its own beside the macro.
# The buffer stands in parallel to the leaf buffer whose registers lie
# nearest the pin, fed from the same net, so that the macro is clocked with
# those registers without loading their leaf wire.
proc macro_clocks_attach {} {
  set block [ord::get_db_block]
  set file [open $::env(RESULTS_DIR)/4_macro_clocks.txt]
  set record [split [string trim [read $file]] \n]
  close $file
  set count 0
  foreach entry $record {
    lassign $entry inst_name pin_name root_name
    set inst  [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    set best ""
    set best_distance ""
    foreach leaf [macro_clocks_leaves [$block findNet $root_name]] {
      foreach sink [$leaf getITerms] {
        if {[$sink isOutputSignal] || ![regexp {^(SDF|DFF)} [[[$sink getInst] getMaster] getName]]} continue
        lassign [lrange [$sink getAvgXY] 1 2] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      error "macro clocks: no register leaf of $root_name for $inst_name/$pin_name"
    }
    set feed $best
    foreach driver [$best getITerms] {
      if {![$driver isOutputSignal]} continue
      set leaf_buffer [$driver getInst]
      if {[regexp {^BUF} [[$leaf_buffer getMaster] getName]]} {
        set feed [[$leaf_buffer findITerm A] getNet]
      }
    }
    set name "macro_clock_$count"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] ${name}_buffer]
    set net    [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    incr count
  }
  puts "macro clocks: $count pins on buffers beside the register leaves"
}

# Nets that a clock net reaches through buffers and inverters of the tree
proc macro_clocks_leaves {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|CLK)} [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[macro_clocks_leaves [$output getNet]]
      }
    }
  }
  return $found
}
