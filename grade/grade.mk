# ============================================================================
# grade.mk : sources, synthesis and layout of the 1050 MHz grade
# ============================================================================
# The grade slope_t1_1050 is the metal-only revision's function, synthesized
# and laid out from the start at a core clock of 1050 MHz, in the die and
# slot of the base revision. Its sources are the metal-only revision's
# patched copy with the grade's own changes on top. Its constraints and flow
# settings are in grade/, so that the three released revisions keep their
# layout inputs.

GRADE          := slope_t1_1050
GRADE_BUILD    ?= build/grade
GRADE_SRC      ?= $(GRADE_BUILD)/src
GRADE_PATCH    := $(wildcard grade/$(GRADE).patch)
GRADE_STAGING   = $(GRADE_SRC).new
GRADE_SDC      := grade/constraints/$(DESIGN)_func.sdc
GRADE_SYNTH_DIR = $(GRADE_BUILD)/synth
GRADE_NETLIST   = $(GRADE_SYNTH_DIR)/$(DESIGN).v
GRADE_FLOW      = $(GRADE_BUILD)/flow
GRADE_RESULTS   = $(GRADE_FLOW)/results/asap7/$(DESIGN)/base
GRADE_SCRIPTS  := flow/config.mk $(wildcard flow/*.tcl) grade/config.mk $(wildcard grade/*.tcl) \
                  scripts/path_classes.tcl

# A make of its own builds each step of the grade with the block's rules,
# on the grade's sources, constraints, settings and folders.
GRADE_RUN = FLOW_BUILD=$(GRADE_FLOW) SYNTH_DIR=$(GRADE_SYNTH_DIR) DESIGN_JSON=$(GRADE_SRC)/design.json \
            FUNC_SDC=$(GRADE_SDC) FLOW_CONFIG=grade/config.mk FLOW_SCRIPTS="$(GRADE_SCRIPTS)" \
            SDC_FILE=$(abspath $(GRADE_SDC))

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The metal-only revision's copy, with the grade's patch applied to it and
# the paths of design.json moved into the grade's copy.
.PHONY: grade-src
grade-src: $(GRADE_SRC)/design.json

$(GRADE_SRC)/design.json: $(METAL_SRC)/design.json $(GRADE_PATCH)
	rm -rf $(GRADE_STAGING)
	mkdir -p $(GRADE_STAGING)
	cp -r $(addprefix $(METAL_SRC)/,$(ECO_TREES) design.json) $(GRADE_STAGING)/
	$(if $(GRADE_PATCH),patch -d $(GRADE_STAGING) -p1 --batch --forward --fuzz=0 -i $(abspath $(GRADE_PATCH)))
	sed -i 's|"$(METAL_SRC)/|"$(GRADE_SRC)/|' $(GRADE_STAGING)/design.json
	rm -rf $(GRADE_SRC)
	mv $(GRADE_STAGING) $(GRADE_SRC)

# ----------------------------------------------------------------------------
# Pins of the slot
# ----------------------------------------------------------------------------
# grade/base_pins.tcl is generated from the routed base revision's DEF and
# committed, so that the grade's layout does not wait for the base's.
.PHONY: grade-pins
grade-pins: final
	python3 scripts/pin_placement.py $(RESULTS)/6_final.def grade/base_pins.tcl \
	  --source "the routed base revision (make grade-pins)"

# ----------------------------------------------------------------------------
# Synthesis and layout
# ----------------------------------------------------------------------------
# Each step runs the checks of the steps before it (constraints and timing
# after placement and after the tree, in both modes).
.PHONY: grade-synth grade-place grade-cts grade-route grade-final
grade-synth: grade-src
	$(MAKE) --no-print-directory $(GRADE_RUN) synth
grade-place: grade-src
	$(MAKE) --no-print-directory $(GRADE_RUN) place
grade-cts: grade-src
	$(MAKE) --no-print-directory $(GRADE_RUN) place cts
grade-route: grade-src
	$(MAKE) --no-print-directory $(GRADE_RUN) place cts route
grade-final: grade-src
	$(MAKE) --no-print-directory $(GRADE_RUN) place cts final

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The routed base revision holds the grade's ports, pins, pin order and
# outline (sign-off's frozen check).
.PHONY: signoff-grade release-grade
signoff-grade: grade-final final
	signoff run signoff/$(GRADE).toml -D base=$(RESULTS) -D flow=$(GRADE_FLOW) -j 6
	$(MAKE) own-checks-grade

release-grade: grade-final final
	signoff run signoff/$(GRADE).toml -D base=$(RESULTS) -D flow=$(GRADE_FLOW) --release -j 5 \
	  --out build/signoff/release_grade

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
# What sign-off does not measure, on the grade's sources and routed design:
# the four-state reset check of the RTL and the final netlist, channels,
# clocks, cell count, spare islands and the scan flush. The floorplan check
# also holds the die, core and every macro's place and orientation to those
# of the routed base revision (drop-in). The grade's spare flags stand in a
# folder of their own: in the base revision's folder, a flags file written
# after the grade's layout was taken as up to date and read against the
# grade's islands.
.PHONY: own-checks-grade check-floorplan-grade
check-floorplan-grade: grade-place final
	python3 scripts/check_floorplan.py --config flow/config.mk --outline grade/outline.tcl \
	  --floorplan $(GRADE_RESULTS)/2_2_floorplan_macro.def --placed $(GRADE_RESULTS)/3_place.def \
	  --macros-as $(RESULTS)/6_final.def

own-checks-grade: grade-final check-floorplan-grade
	$(MAKE) --no-print-directory $(GRADE_RUN) SPARE_DIR=$(GRADE_BUILD)/spares xcheck xcheck-netlist check-channels check-clocks check-cells \
	  check-spares scan-shift scan-shift-broken

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# GDS, LEF, netlist, Liberty and SPEF at SS and FF (each corner in a session
# of its own) and the SDC of each mode, written from the grade's constraints.
.PHONY: views-grade
views-grade: grade-final
	$(MAKE) --no-print-directory -j 2 $(GRADE_RUN) views VIEW_DB=$(GRADE_RESULTS)/6_final.odb \
	  VIEW_SDC_SHIFT=grade/constraints/$(DESIGN)_shift.sdc VIEW_OUT=$(GRADE_BUILD)/views

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
.PHONY: grade-pictures
grade-pictures:
	$(MAKE) --no-print-directory $(GRADE_RUN) pictures LAYOUT_PNG=runs/layout_1050.png \
	  CONGESTION_PNG=runs/congestion_1050.png

# ----------------------------------------------------------------------------
# Path classes and unit places
# ----------------------------------------------------------------------------
# Setup by path class on the routed grade at SS, the key paths, the cells
# that layout added by cause, and where the loader, each MQ coder and the
# packer stand (specification, section 11).
GRADE_UNITS := u_loader. $(foreach lane,0 1 2 3,$(foreach coder,mr sp cu,g_lane[$(lane)].u_lane.u_coder_$(coder).)) u_packer.

.PHONY: grade-classes
grade-classes:
	$(MAKE) --no-print-directory $(GRADE_RUN) path-classes key-paths repair-causes
	python3 scripts/cell_boxes.py $(GRADE_RESULTS)/6_final.def $(GRADE_UNITS)

# ----------------------------------------------------------------------------
# The reload after a core reset
# ----------------------------------------------------------------------------
# The locked bench's slice_events run at 0.952 ns must pass on the grade's
# RTL and fail on a copy without the reload mend of interface section 4,
# where a transfer started during a long core reset loads the core before
# it asks.
GRADE_BENCH_DIR = build/grade_reload
GRADE_RELOAD    = +test=slice_events +period_ns=0.952
RELOAD_BAD     := tests/cases/reload_unmended.patch

.PHONY: test-grade-reload
test-grade-reload: grade-src
	rm -rf $(GRADE_BENCH_DIR) && mkdir -p $(GRADE_BENCH_DIR)/unmended
	cp -r $(GRADE_SRC)/rtl $(GRADE_BENCH_DIR)/unmended/
	patch -d $(GRADE_BENCH_DIR)/unmended -p1 --batch --forward --fuzz=0 -i $(abspath $(RELOAD_BAD))
	$(call BENCH_BUILD,slope_t1_tb,$(GRADE_BENCH_DIR)/grade_sim,\
	  $(call design_files,$(GRADE_SRC)/design.json) $(FENCE_MODELS) $(GRADE_SRC)/tb/slope_t1_tb.sv) \
	  > $(GRADE_BENCH_DIR)/grade_build.log 2>&1
	$(call BENCH_BUILD,slope_t1_tb,$(GRADE_BENCH_DIR)/unmended_sim,\
	  $(subst $(GRADE_SRC)/,$(GRADE_BENCH_DIR)/unmended/,$(call design_files,$(GRADE_SRC)/design.json)) \
	  $(FENCE_MODELS) $(GRADE_SRC)/tb/slope_t1_tb.sv) > $(GRADE_BENCH_DIR)/unmended_build.log 2>&1
	$(GRADE_BENCH_DIR)/grade_sim/Vslope_t1_tb $(GRADE_RELOAD) > $(GRADE_BENCH_DIR)/grade.log 2>&1 \
	  || { grep "ERROR" $(GRADE_BENCH_DIR)/grade.log | head -5; exit 1; }
	@grep -q "^BENCH PASS" $(GRADE_BENCH_DIR)/grade.log
	@if $(GRADE_BENCH_DIR)/unmended_sim/Vslope_t1_tb $(GRADE_RELOAD) > $(GRADE_BENCH_DIR)/unmended.log 2>&1; then \
	   echo "slice_events at 0.952 ns passed the grade's RTL without the reload mend"; exit 1; fi
	@grep -m 1 "coef_ready rose before the configuration could be reloaded" $(GRADE_BENCH_DIR)/unmended.log
	@echo "reload after a core reset: slice_events at 0.952 ns passes on the grade and fails without the reload mend"
