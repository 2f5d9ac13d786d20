# ============================================================================
# post_macro_place.tcl : scan swap, then the loader at the coefficient port
# ============================================================================
# The block's scan swap, then a region that holds the loader's cells at the
# west end of the middle band, beside the coefficient pins, as the data flow
# places it (specification, section 11.6). Without it the placer draws the
# loader towards its 165 outputs (128 data bits, address, write enables,
# claims and block information), which fan out to the eight coefficient
# buffers of the north row, and it settles at the north end of lane 1's
# north channel, about 90 um from the coefficient pins. The region is
# inclusive: other cells may share it.

source [file join [file dirname [info script]] .. flow scan_swap.tcl]

# The trial layout (run g1) leaves the loader to the placer, as in the
# block: GRADE_TRIAL=1.
if {[info exists ::env(GRADE_TRIAL)] && $::env(GRADE_TRIAL)} {
  puts "loader region: none (trial layout)"
  return
}

set loader_box {1.08 45.0 25.08 75.0}

set block  [ord::get_db_block]
set region [odb::dbRegion_create $block loader_region]
$region setRegionType INCLUSIVE
lassign [lmap value $loader_box {ord::microns_to_dbu $value}] x0 y0 x1 y1
odb::dbBox_create $region $x0 $y0 $x1 $y1
set group [odb::dbGroup_create $region loader_group]
set members 0
foreach inst [$block getInsts] {
  if {[string match "u_loader.*" [$inst getName]] && ![[$inst getMaster] isBlock]} {
    $group addInst $inst
    incr members
  }
}
if {$members == 0} {
  error "loader region: no cell of u_loader found"
}
lassign $loader_box left bottom right top
puts [format "loader region: %d cells in x %.2f-%.2f, y %.2f-%.2f um" $members $left $right $bottom $top]
