# ============================================================================
# config.mk : layout flow settings of the 1050 MHz grade
# ============================================================================
# The block's settings, with the grade's constraints and its fixed outline.

GRADE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include $(GRADE_DIR)/../flow/config.mk

export SDC_FILE          = $(GRADE_DIR)/constraints/slope_t1_func.sdc
export SLOPE_SDC         = $(SDC_FILE)
export PRE_FLOORPLAN_TCL = $(GRADE_DIR)/outline.tcl
export POST_CTS_TCL      = $(GRADE_DIR)/post_cts.tcl
export POST_MACRO_PLACE_TCL = $(GRADE_DIR)/post_macro_place.tcl
export PRE_IO_PLACEMENT_TCL = $(GRADE_DIR)/pins.tcl
