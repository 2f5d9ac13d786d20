# ============================================================================
# layout_picture.tcl : PNG of a layout from its DEF
# ============================================================================
# openroad -exit scripts/layout_picture.tcl, with DEF_FILE and PNG_FILE set

set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF_FILE)

# Cells and macros only: routing and the power mesh would hide them
set hidden {}
foreach layer {M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution 0.45 {*}$hidden $::env(PNG_FILE)
