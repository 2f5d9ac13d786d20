# ============================================================================
# config.mk : layout flow settings for slope_t1 on asap7
# ============================================================================

FLOW_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR  := $(abspath $(FLOW_DIR)/..)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export DESIGN_NAME     = slope_t1
export PLATFORM        = asap7
export SDC_FILE        = $(REPO_DIR)/constraints/slope_t1_func.sdc
export VERILOG_FILES   = $(SYNTH_NETLIST_FILES)

# Kept for the hooks after the clock tree, where SDC_FILE is no longer set
export SLOPE_SDC       = $(SDC_FILE)

# The flow times scan_en and test_mode free so that it also repairs the
# shift paths. Sign-off holds them by case analysis in each mode.
export SLOPE_TEST_FREE = 1

# Repeatable runs
export NUM_CORES       = 4

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------
export ASAP7_USE_VT    = LVT SLVT
export CORNER          = WC
export CORNERS         = slow fast

MACROS                 = fakeram_256x128 fakeram_256x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# outline.tcl sizes the core from the netlist and sets DIE_AREA and CORE_AREA.
export PRE_FLOORPLAN_TCL    = $(FLOW_DIR)/outline.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_ROWS_HALO_X    = 2
export MACRO_ROWS_HALO_Y    = 2
export PDN_TCL              = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL         = $(FLOW_DIR)/verify_floorplan.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export PLACE_DENSITY        = 0.62
export SLEW_MARGIN          = 25
export CAP_MARGIN           = 10

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
export PRE_CTS_TCL          = $(FLOW_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL         = $(FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN    = 10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_grt.tcl

# ----------------------------------------------------------------------------
# Final
# ----------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_rc.tcl

# The register file view has no GDS of its own, like the SRAMs.
export GDS_ALLOW_EMPTY      = fake.*
