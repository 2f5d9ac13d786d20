# ============================================================================
# spare_flags.tcl : dont_touch flags of spare cells and tie nets
# ============================================================================
# Runs in a layout session. SPARE_DB names the database and SPARE_FLAGS the
# file that check_spares.py reads.

read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set out [open $::env(SPARE_FLAGS) w]

# Spare and tie cells
set cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match "spare_*" $name]} continue
  puts $out [format "inst %s %s dont_touch %d" $name [[$inst getMaster] getName] [$inst isDoNotTouch]]
  incr cells
}

# Tie nets
set nets 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![regexp {^spare_\d+_lo$} $name]} continue
  puts $out [format "net %s dont_touch %d" $name [$net isDoNotTouch]]
  incr nets
}

close $out
puts "spare flags: $cells cells, $nets tie nets"
if {$cells == 0 || $nets == 0} {
  puts "FAIL: no spare cell or no tie net in $::env(SPARE_DB)"
  exit 1
}
