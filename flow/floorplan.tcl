# ============================================================================
# floorplan.tcl : lane columns, memory rows and channels
# ============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_left   [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right  [ord::dbu_to_microns [$core xMax]]
set core_top    [ord::dbu_to_microns [$core yMax]]

# One instance of the master whose path contains the given text. The
# database keeps the netlist's escapes, as in g_lane\[0\].
proc find_macro {master path} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master && [string first $path $name] >= 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances of $master under $path"
  }
  return [lindex $found 0]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# Down to the 0.054 um site grid
proc snap_down {value} {
  expr {floor($value / 0.054 + 1e-6) * 0.054}
}

# Moves a macro's left edge to the nearest place, up or down, that puts its
# pin column halfway between two M5 tracks. The register file's supply bars
# end 24 nm from its pins, and vias dropped onto pins that sit on a track, or
# within a few nm of one, broke the M4 spacing rules against those bars;
# pins 8 to 40 nm off a track routed clean.
proc on_pin_track {master_name x orientation direction} {
  set master [[ord::get_db] findMaster $master_name]
  set width  [ord::dbu_to_microns [$master getWidth]]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} break
  }
  set box [$mterm getBBox]
  set pin [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  if {$orientation in {MY R180}} {
    set pin [expr {$width - $pin}]
  }
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M5]]
  lassign [$grid getGridPatternX 0] origin count step
  set origin [ord::dbu_to_microns $origin]
  set step   [ord::dbu_to_microns $step]
  set tracks [expr {($x + $pin - $origin) / $step - 0.5}]
  set tracks [expr {$direction eq "up" ? ceil($tracks - 1e-6) : floor($tracks + 1e-6)}]
  expr {$origin + ($tracks + 0.5) * $step - $pin}
}

# Places a macro by its lower left corner, exactly, and fixes it
proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

lassign [master_size fakeram_256x128] coef_width coef_height
lassign [master_size fakeram_256x64]  seg_width  seg_height
set flag_width [lindex [master_size fakeregfile_128x64] 0]
set lanes 4

# ----------------------------------------------------------------------------
# Columns
# ----------------------------------------------------------------------------
# Every row beside a macro must hold a tap, which needs 14 um, inside the row
# halo on both sides. The east channel between the last lane and the output
# FIFO column is that wide, and the lanes share the rest of the core width.
set row_halo      $::env(MACRO_ROWS_HALO_X)
set tap_row       14.0
set fifo_left     [snap_down [expr {$core_right - $seg_width}]]
set lane_pitch    [snap_down [expr {($fifo_left - $tap_row - 2 * $row_halo - $core_left) / $lanes}]]
set east_channel  [expr {$fifo_left - $core_left - $lanes * $lane_pitch}]
set north_channel [expr {$lane_pitch - 2 * $coef_width}]
set south_channel [expr {$lane_pitch - $flag_width - $seg_width}]

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------
# The coefficient buffers fill the north row and the segment buffers the
# south row. The band between them holds the loader, the lane logic and the
# packer.
set north_bottom  [expr {$core_top - $coef_height}]
set south_top     [expr {$core_bottom + $seg_height}]
set band_height   [expr {$north_bottom - $south_top}]

puts [format "floorplan: lane pitch %.3f, channels north %.3f south %.3f east %.3f, band %.3f um" \
  $lane_pitch $north_channel $south_channel $east_channel $band_height]

# ----------------------------------------------------------------------------
# Lane memories
# ----------------------------------------------------------------------------
# Pins lie on the west edge of an upright macro, read data at its bottom. The
# west macro of each pair is mirrored so that both pin edges face the lane's
# channel, and the south row is flipped so that read data faces the band.
# The west macros of a lane move up to their pin places, and the east macros
# of the lane before abut them exactly: a gap of less than a track between
# two macros breaks the M4 spacing of their obstructions.
set north_west {}
set south_west {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set west [expr {$core_left + $lane * $lane_pitch}]
  lappend north_west [on_pin_track fakeram_256x128 $west MY up]
  lappend south_west [on_pin_track fakeregfile_128x64 $west R180 up]
}
set lane_end [expr {$core_left + $lanes * $lane_pitch}]
lappend north_west [expr {[on_pin_track fakeram_256x128 [expr {$lane_end - $coef_width}] R0 down] + $coef_width}]
lappend south_west [expr {[on_pin_track fakeram_256x64 [expr {$lane_end - $seg_width}] MX down] + $seg_width}]

for {set lane 0} {$lane < $lanes} {incr lane} {
  set next [expr {$lane + 1}]
  put_macro [find_macro fakeram_256x128 "g_lane\[$lane\].u_lane.u_coef_buf0"] \
    [lindex $north_west $lane] $north_bottom MY
  put_macro [find_macro fakeram_256x128 "g_lane\[$lane\].u_lane.u_coef_buf1"] \
    [expr {[lindex $north_west $next] - $coef_width}] $north_bottom R0
  put_macro [find_macro fakeregfile_128x64 "g_lane\[$lane\].u_lane.u_flags"] \
    [lindex $south_west $lane] $core_bottom R180
  put_macro [find_macro fakeram_256x64 "g_lane\[$lane\].u_lane.u_segment"] \
    [expr {[lindex $south_west $next] - $seg_width}] $core_bottom MX
}

# ----------------------------------------------------------------------------
# Output FIFO
# ----------------------------------------------------------------------------
# Data below sideband in the north-east corner, pins facing the east channel.
# The first pin of an upright macro lies 48 nm above its edge, too close to
# an obstruction right below it, so the data macro sits four M4 tracks lower.
set fifo_gap 0.192
set fifo_x [on_pin_track fakeram_256x64 $fifo_left R0 down]
put_macro [find_macro fakeram_256x64 "u_packer.u_fifo_lo"] $fifo_x [expr {$north_bottom - $fifo_gap}] R0
put_macro [find_macro fakeram_256x64 "u_packer.u_fifo_hi"] $fifo_x [expr {$north_bottom + $seg_height}] R0

# ----------------------------------------------------------------------------
# East channel
# ----------------------------------------------------------------------------
# The east channel carries the FIFO pins into the band, where the packer
# sits. Global placement keeps out of it, and repair may still put the hold
# buffers of those pins there. The lane channels stay open for each lane's
# own memory registers.
create_blockage -soft -region [list \
  [expr {$core_left + $lanes * $lane_pitch}] $north_bottom $fifo_x $core_top]
