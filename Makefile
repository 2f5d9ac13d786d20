# ============================================================================
# Makefile : synthesis, layout and layout checks of slope_t1
# ============================================================================

DESIGN     := slope_t1
NUM_LANES  := 4
FLOW_BUILD ?= build/flow
RESULTS     = $(FLOW_BUILD)/results/asap7/$(DESIGN)/base
SYNTH_DIR   = $(FLOW_BUILD)/synth
PICTURE_DIR = $(FLOW_BUILD)/pictures
SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN).v

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------
DESIGN_JSON  := design.json
RTL_FILES    ?= $(or $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null),\
                     $(sort $(wildcard rtl/*.sv)))
RTL_INCLUDES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("inc") or []))' 2>/dev/null)
FUNC_SDC     := constraints/$(DESIGN)_func.sdc
SHIFT_SDC    := constraints/$(DESIGN)_shift.sdc
SIGNOFF_SDC_DIR := /opt/signoff

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Slow corner, LVT ahead of SLVT, then the memories' typical views. Without
# FLOW_HOME every library path would start at the root, and synthesis would
# stop on the first one: say so at once.
ifeq ($(strip $(FLOW_HOME)),)
$(error FLOW_HOME is not set: it names the folder of the flow scripts that holds the ASAP7 platform)
endif
NLDM           := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_CELL_LIBS := $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
                    $(wildcard $(NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*)))
MACRO_LIBS     := $(NLDM)/fakeram_256x128.lib $(NLDM)/fakeram_256x64.lib $(NLDM)/fakeregfile_128x64.lib

# Fast corner, for the hand-off views
FAST_CELL_LIBS := $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
                    $(wildcard $(NLDM)/asap7sc7p5t_$(group)_$(vt)_FF_nldm_*)))

# DFFHQx4 has no scan twin and DFFASR no scan flop at all, so neither may be
# used. Of the clock gates only ICGx2 is used, the cell of the RTL's own
# gates. The layout flow takes the same list on its command line because the
# platform settings overwrite it otherwise.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICGx1_* ICGx2p67DC_* ICGx3_* ICGx4* ICGx5* ICGx6* ICGx8* \
            DFFHQx4_ASAP7* DFFASR*

# Layout also frees the hold delay cells HB1xp67 to HB4xp67, which the
# platform bars only as members of the *xp* group. One of them replaces a
# chain of two to four plain buffers on a hold path.
LAYOUT_DONT_USE := *x1p*_ASAP7* A*xp*_ASAP7* HA*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* \
                   N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFASR*

# Largest share of SLVT cells in the netlist, in percent
SLVT_MAX_PCT := 28

include tools/tools.mk
include tools/scan.mk
include tools/views.mk
include eco/eco.mk
include tools/eco.mk
include eco/metal_eco.mk
include tools/metal_eco.mk
include tools/spares.mk
include grade/grade.mk
include tests/reload/reload.mk
include tests/counters/counters.mk

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
.PHONY: synth
synth: $(SYNTH_NETLIST)
	@cells=$$(grep -cE '^ +[A-Za-z0-9]+_ASAP7_75t_[A-Z]+ ' $<); \
	 slvt=$$(grep -cE '^ +[A-Za-z0-9]+_ASAP7_75t_SL ' $<); \
	 plain=$$(grep -cE '^ +(BUF|HB|TIE)[A-Za-z0-9]+_ASAP7_75t_[A-Z]+ ' $<); \
	 macros=$$(grep -cE '^ +fake(ram|regfile)_[0-9x]+ ' $<); \
	 echo "synth_cells $$((cells + macros))  logic_cells $$((cells - plain))  macros $$macros  SLVT $$((100 * slvt / cells))%"; \
	 test $$((100 * slvt)) -le $$(($(SLVT_MAX_PCT) * cells)) || { echo "SLVT share over $(SLVT_MAX_PCT)%"; exit 1; }

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# A new netlist, constraint file or flow script starts the layout from the
# beginning.
FLOW_SCRIPTS := flow/config.mk $(wildcard flow/*.tcl)

$(RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST) $(FUNC_SDC) $(FLOW_SCRIPTS)
	rm -rf $(addprefix $(FLOW_BUILD)/,results logs reports objects)
	mkdir -p $(RESULTS)
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc

.PHONY: floorplan place cts route final gds
floorplan: $(RESULTS)/1_2_yosys.v
	$(ORFS) floorplan
place: $(RESULTS)/1_2_yosys.v
	$(ORFS) place
	$(ORFS) run RUN_SCRIPT=$(abspath flow/check_place.tcl) CHECK_MODE=func RUN_LOG_NAME_STEM=3_6_check_func
	$(ORFS) run RUN_SCRIPT=$(abspath flow/check_place.tcl) CHECK_MODE=shift RUN_LOG_NAME_STEM=3_6_check_shift
cts: $(RESULTS)/1_2_yosys.v
	$(ORFS) cts
	$(ORFS) run RUN_SCRIPT=$(abspath flow/check_place.tcl) CHECK_MODE=func CHECK_STAGE=4_cts RUN_LOG_NAME_STEM=4_2_check_func
	$(ORFS) run RUN_SCRIPT=$(abspath flow/check_place.tcl) CHECK_MODE=shift CHECK_STAGE=4_cts RUN_LOG_NAME_STEM=4_2_check_shift
route: $(RESULTS)/1_2_yosys.v
	$(ORFS) route
final: $(RESULTS)/1_2_yosys.v
	$(ORFS) finish
gds: final

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
.PHONY: check-floorplan test-check-floorplan early ci-flow
check-floorplan: place
	python3 scripts/check_floorplan.py --config flow/config.mk \
	  --floorplan $(RESULTS)/2_2_floorplan_macro.def --placed $(RESULTS)/3_place.def

# The bad floorplan must fail, and for each kind of rule.
BAD_FLOORPLAN   := tests/cases/floorplan_bad.def
MOVED_FLOORPLAN := tests/cases/floorplan_moved.def
test-check-floorplan:
	@mkdir -p $(FLOW_BUILD)
	@if python3 scripts/check_floorplan.py --config flow/config.mk --floorplan $(BAD_FLOORPLAN) \
	      --placed $(BAD_FLOORPLAN) > $(FLOW_BUILD)/check_floorplan_bad.log; then \
	   echo "check_floorplan.py passed $(BAD_FLOORPLAN)"; exit 1; fi
	@for rule in utilization halo "edge on" "no channel" "away from the band" "scan chains" "above M7"; do \
	   grep -q "FAIL: .*$$rule" $(FLOW_BUILD)/check_floorplan_bad.log \
	     || { echo "check_floorplan.py missed: $$rule"; exit 1; }; done
	@echo "check_floorplan.py rejects $(BAD_FLOORPLAN) on every rule"
	@python3 scripts/check_floorplan.py --config flow/config.mk --floorplan $(BAD_FLOORPLAN) --placed $(BAD_FLOORPLAN) \
	   --macros-as $(BAD_FLOORPLAN) > $(FLOW_BUILD)/check_floorplan_same.log || true
	@if grep -q "FAIL: macro" $(FLOW_BUILD)/check_floorplan_same.log; then \
	   echo "check_floorplan.py --macros-as failed a floorplan against itself"; exit 1; fi
	@python3 scripts/check_floorplan.py --config flow/config.mk --floorplan $(BAD_FLOORPLAN) --placed $(BAD_FLOORPLAN) \
	   --macros-as $(MOVED_FLOORPLAN) > $(FLOW_BUILD)/check_floorplan_moved.log || true
	@grep -q "FAIL: macro u_packer.u_fifo_lo.u_macro at .* moved from the reference" $(FLOW_BUILD)/check_floorplan_moved.log \
	   || { echo "check_floorplan.py --macros-as missed a moved macro"; exit 1; }
	@echo "check_floorplan.py --macros-as passes a floorplan against itself and rejects a moved macro"

# Sign-off's constraint and tap checks before routing, in both modes, on the
# design with its tree, once the spare flip-flops have joined their clock
# leaves (their clock pins are open in the placed design)
early: cts
	signoff run signoff/$(DESIGN).toml -D flow=$(FLOW_BUILD) --early $(RESULTS)/4_cts.def

ci-flow: synth check-floorplan test-check-floorplan early

.PHONY: ci model-test bench bench-eco bench-metal bench-grade
ci: model-test bench bench-eco bench-metal bench-grade test-fence-bench test-grade-reload test-reset-reload \
    test-fence-cut test-sync-errors xcheck ci-flow equiv-place \
    test-check-spares test-compare-wiring

model-test:
	python3 -m pytest -q -p no:cacheprovider tests/test_model.py

# Lock, design, bench, coverage and mutants, from the sources alone
bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff/ci -j 4

# The ECO revision's bench on its patched copy
bench-eco: eco-src
	signoff run signoff/$(DESIGN)_eco.toml --only lock,design,bench --out build/signoff/ci_eco -j 4

# The metal-only revision's bench, and its fence testbench in the coverage run
bench-metal: metal-src
	signoff run signoff/$(DESIGN)_metal_eco.toml --only lock,design,bench,coverage --out build/signoff/ci_metal_eco -j 4

# The 1050 MHz grade's bench on its sources, and its lock
bench-grade: grade-src
	signoff run signoff/$(GRADE).toml --only lock,design,bench --out build/signoff/ci_grade -j 4

# ----------------------------------------------------------------------------
# Fence testbench
# ----------------------------------------------------------------------------
# Sign-off runs the fence testbench on the metal-only revision in its
# coverage and mutant checks. Here its registers test must pass there and
# fail on two bad inputs: the ECO revision, which has no LANE_FENCE, and a
# copy of the metal-only RTL whose loader ignores the fence. Each failure
# must be the one expected.
FENCE_BENCH    := tests/fence/lane_fence_tb.sv
FENCE_BAD      := tests/fence/no_fence_mask.patch
FENCE_MODELS   := $(wildcard sim/macros/*.sv) sim/cells/ICGx2_ASAP7_75t_L.sv
FENCE_DIR       = build/fence_bench
FENCE_RUN       = +test=registers +period_ns=1.111
# The fenced run of the metal-only revision's own bench, on the same two
# bad inputs (sign-off runs it on the revision itself)
METAL_TOP_BENCH = $(METAL_SRC)/tb/slope_t1_tb.sv
FENCED_RUN      = +test=fenced +period_ns=1.111
design_files    = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')

.PHONY: test-fence-bench
test-fence-bench: metal-src eco-src
	rm -rf $(FENCE_DIR) && mkdir -p $(FENCE_DIR)/no_mask
	cp -r $(METAL_SRC)/rtl $(FENCE_DIR)/no_mask/
	patch -d $(FENCE_DIR)/no_mask -p1 --batch --forward --fuzz=0 -i $(abspath $(FENCE_BAD))
	$(call BENCH_BUILD,lane_fence_tb,$(FENCE_DIR)/metal_sim,\
	  $(call design_files,$(METAL_SRC)/design.json) $(FENCE_MODELS) $(FENCE_BENCH)) > $(FENCE_DIR)/metal_build.log 2>&1
	$(call BENCH_BUILD,lane_fence_tb,$(FENCE_DIR)/no_mask_sim,\
	  $(subst $(METAL_SRC)/,$(FENCE_DIR)/no_mask/,$(call design_files,$(METAL_SRC)/design.json)) \
	  $(FENCE_MODELS) $(FENCE_BENCH)) > $(FENCE_DIR)/no_mask_build.log 2>&1
	$(call BENCH_BUILD,lane_fence_tb,$(FENCE_DIR)/eco_sim,\
	  $(call design_files,$(ECO_SRC)/design.json) $(FENCE_MODELS) $(FENCE_BENCH)) > $(FENCE_DIR)/eco_build.log 2>&1
	$(FENCE_DIR)/metal_sim/Vlane_fence_tb $(FENCE_RUN) > $(FENCE_DIR)/metal.log 2>&1 \
	  || { grep "ERROR" $(FENCE_DIR)/metal.log | head -5; exit 1; }
	@grep -q "^BENCH PASS" $(FENCE_DIR)/metal.log
	@if $(FENCE_DIR)/no_mask_sim/Vlane_fence_tb $(FENCE_RUN) > $(FENCE_DIR)/no_mask.log 2>&1; then \
	   echo "the fence testbench passed a loader that ignores the fence"; exit 1; fi
	@grep -m 1 "which was fenced for it" $(FENCE_DIR)/no_mask.log
	@if $(FENCE_DIR)/eco_sim/Vlane_fence_tb $(FENCE_RUN) > $(FENCE_DIR)/eco.log 2>&1; then \
	   echo "the fence testbench passed the ECO revision, which has no LANE_FENCE"; exit 1; fi
	@grep -m 1 "CTRL with one fence bit reads" $(FENCE_DIR)/eco.log
	@echo "fence testbench: passes on the metal-only revision, fails without the fence mask and without LANE_FENCE"
	$(call BENCH_BUILD,slope_t1_tb,$(FENCE_DIR)/top_no_mask_sim,\
	  $(subst $(METAL_SRC)/,$(FENCE_DIR)/no_mask/,$(call design_files,$(METAL_SRC)/design.json)) \
	  $(FENCE_MODELS) $(METAL_TOP_BENCH)) > $(FENCE_DIR)/top_no_mask_build.log 2>&1
	$(call BENCH_BUILD,slope_t1_tb,$(FENCE_DIR)/top_eco_sim,\
	  $(call design_files,$(ECO_SRC)/design.json) $(FENCE_MODELS) $(METAL_TOP_BENCH)) > $(FENCE_DIR)/top_eco_build.log 2>&1
	@if $(FENCE_DIR)/top_no_mask_sim/Vslope_t1_tb $(FENCED_RUN) > $(FENCE_DIR)/top_no_mask.log 2>&1; then \
	   echo "the fenced run passed a loader that ignores the fence"; exit 1; fi
	@grep -m 1 "fenced since before its header was taken" $(FENCE_DIR)/top_no_mask.log
	@if $(FENCE_DIR)/top_eco_sim/Vslope_t1_tb $(FENCED_RUN) > $(FENCE_DIR)/top_eco.log 2>&1; then \
	   echo "the fenced run passed the ECO revision, which has no LANE_FENCE"; exit 1; fi
	@grep -m 1 "CTRL with LANE_FENCE reads" $(FENCE_DIR)/top_eco.log
	@echo "fenced run of the metal-only bench: fails without the fence mask and without LANE_FENCE"

# The fenced run with the same stream measured first with no lane fenced,
# for the like-for-like figures of the specification (section 10.6)
.PHONY: fence-figures
fence-figures: metal-src
	@mkdir -p $(FENCE_DIR)
	$(call BENCH_BUILD,slope_t1_tb,$(FENCE_DIR)/top_metal_sim,\
	  $(call design_files,$(METAL_SRC)/design.json) $(FENCE_MODELS) $(METAL_TOP_BENCH)) > $(FENCE_DIR)/top_metal_build.log 2>&1
	$(FENCE_DIR)/top_metal_sim/Vslope_t1_tb +test=fenced +unfenced +period_ns=1.111 > $(FENCE_DIR)/figures.log 2>&1 \
	  || { grep "ERROR" $(FENCE_DIR)/figures.log | head -5; exit 1; }
	@grep -q "^BENCH PASS" $(FENCE_DIR)/figures.log
	@grep "fenced: \|^FIGURE fenced" $(FENCE_DIR)/figures.log

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The whole sign-off command on each revision's routed design, then the
# project's own checks of what it does not measure. The ECO revision is laid
# out on the base's final database.
.PHONY: signoff own-checks signoff-eco own-checks-eco signoff-metal own-checks-metal
signoff: final
	signoff run signoff/$(DESIGN).toml -D flow=$(FLOW_BUILD) -j 6
	$(MAKE) own-checks
	$(MAKE) signoff-eco
	$(MAKE) signoff-metal
	$(MAKE) signoff-grade

ECO_RUN   = FLOW_BUILD=$(ECO_FLOW) RESULTS=$(ECO_RESULTS)
METAL_RUN = FLOW_BUILD=$(METAL_FLOW) RESULTS=$(METAL_RESULTS)

signoff-eco: eco-final
	signoff run signoff/$(DESIGN)_eco.toml -D base=$(RESULTS) -D flow=$(ECO_FLOW) -j 6
	$(MAKE) own-checks-eco

# The metal-only revision starts from the ECO revision's routed database.
signoff-metal: metal-final metal-synth
	signoff run signoff/$(DESIGN)_metal_eco.toml -D base=$(ECO_RESULTS) -D flow=$(METAL_FLOW) -j 6
	$(MAKE) own-checks-metal

# The release bars on the three revisions (nothing may be open), then the
# project's own checks, in one pass. Each revision's run writes to its own
# folder, so that two can run side by side (make -j 2 release); three at
# once, with a fourth run beside them, exceeded 47 GB.
.PHONY: release release-base release-eco release-metal
release: release-base release-eco release-metal release-grade
	$(MAKE) own-checks own-checks-eco own-checks-metal own-checks-grade

release-base: final
	signoff run signoff/$(DESIGN).toml -D flow=$(FLOW_BUILD) --release -j 5 --out build/signoff/release

release-eco: eco-final
	signoff run signoff/$(DESIGN)_eco.toml -D base=$(RESULTS) -D flow=$(ECO_FLOW) --release -j 5 \
	  --out build/signoff/release_eco

release-metal: metal-final metal-synth
	signoff run signoff/$(DESIGN)_metal_eco.toml -D base=$(ECO_RESULTS) -D flow=$(METAL_FLOW) --release -j 5 \
	  --out build/signoff/release_metal_eco

# Each revision's equivalence is sign-off's (its equiv and rtl checks);
# eco-equiv and metal-equiv stay as targets of their own and are not run here.
own-checks-eco: check-frozen test-check-frozen
	$(MAKE) $(ECO_RUN) xcheck-netlist check-channels check-clocks check-cells scan-shift scan-shift-broken

own-checks-metal: check-spares-metal test-check-spares metal-wiring test-fence-cut
	$(MAKE) $(METAL_RUN) xcheck-netlist check-channels check-clocks check-cells scan-shift scan-shift-broken

# Hand-off views of the metal-only revision
.PHONY: views-metal
views-metal: $(METAL_RESULTS)/6_final.odb
	$(MAKE) -j 2 views VIEW_DB=$(METAL_RESULTS)/6_final.odb VIEW_OUT=$(METAL_BUILD)/views

# Layers whose wiring the metal-only change touched, from the ECO revision's
# routed DEF to its own
.PHONY: metal-wiring
metal-wiring: $(METAL_RESULTS)/6_final.def
	$(MAKE) compare-wiring START_DEF=$(ECO_RESULTS)/6_final.def FINAL_DEF=$(METAL_RESULTS)/6_final.def

own-checks: xcheck xcheck-netlist check-channels check-clocks check-floorplan check-cells test-check-cells \
            check-spares scan-shift scan-shift-broken test-reset-reload

# Placed cells against the corrected plan (specification, section 3.6)
PLANNED_CELLS := 61500

.PHONY: check-cells test-check-cells
check-cells:
	python3 scripts/check_cells.py $(RESULTS)/6_final.def --plan $(PLANNED_CELLS)

# The check must fail on the mission's estimate and on a cut DEF.
test-check-cells:
	@if python3 scripts/check_cells.py $(RESULTS)/6_final.def --plan 48000 > /dev/null; then \
	   echo "check_cells.py passed against 48,000"; exit 1; fi
	@head -c 200000 $(RESULTS)/6_final.def > $(FLOW_BUILD)/cut.def
	@if python3 scripts/check_cells.py $(FLOW_BUILD)/cut.def --plan $(PLANNED_CELLS) > /dev/null; then \
	   echo "check_cells.py passed a cut DEF"; exit 1; fi
	@echo "check_cells.py rejects the mission's estimate and a cut DEF"

# ----------------------------------------------------------------------------
# Spare cells and the metal-only rule
# ----------------------------------------------------------------------------
# Islands, ties, reach and macro clearance of the spares (specification,
# section 9.6), with the dont_touch flags read from the routed database.
KIT_LEF    = $(FLOW_HOME)/platforms/asap7/lef
TECH_LEF   = $(KIT_LEF)/asap7_tech_1x_201209.lef
MACRO_LEFS = $(addprefix $(KIT_LEF)/,fakeram_256x128.lef fakeram_256x64.lef fakeregfile_128x64.lef)
SPARE_LEFS = $(wildcard $(KIT_LEF)/asap7sc7p5t_28_*_1x_220121a.lef) $(MACRO_LEFS)
SPARE_DEF ?= $(RESULTS)/6_final.def

.PHONY: check-spares check-spares-metal test-check-spares compare-wiring test-compare-wiring cut-cases
check-spares: $(SPARE_FLAGS)
	python3 scripts/check_spares.py $(SPARE_DEF) --lef $(SPARE_LEFS) --dont-touch $(SPARE_FLAGS)

# The spares that the LANE_FENCE fix uses are listed with their new nets.
check-spares-metal: $(METAL_SPARE_FLAGS)
	python3 scripts/check_spares.py $(METAL_RESULTS)/6_final.def --lef $(SPARE_LEFS) \
	  --dont-touch $(METAL_SPARE_FLAGS) --used $(METAL_MAP_DIR)/map.txt

# The good island must pass, and each bad copy must fail on its own fault
# alone.
SPARE_CASES := tests/cases/spares
test-check-spares:
	@mkdir -p $(SPARE_DIR)
	@python3 scripts/check_spares.py $(SPARE_CASES)_good.def --lef $(SPARE_LEFS) > $(SPARE_DIR)/good.log \
	  || { cat $(SPARE_DIR)/good.log; echo "check_spares.py failed $(SPARE_CASES)_good.def"; exit 1; }
	@for case in "halo_bad:spare_10_nand2_0 is .* inside the 6 um halo" "open_bad:spare_10_nand2_0/B is open"; do \
	   name=$${case%%:*}; message=$${case#*:}; log=$(SPARE_DIR)/$$name.log; \
	   if python3 scripts/check_spares.py $(SPARE_CASES)_$$name.def --lef $(SPARE_LEFS) > $$log; then \
	     echo "check_spares.py passed $(SPARE_CASES)_$$name.def"; exit 1; fi; \
	   grep "^FAIL" $$log; \
	   grep -q "^FAIL: $$message" $$log && grep -q "^spares: failures 1$$" $$log \
	     || { echo "check_spares.py missed: $$message"; exit 1; }; done
	@echo "check_spares.py rejects a spare in a macro halo and an open spare input"

# The metal-only revision against its start, the routed ECO revision
START_DEF ?= $(METAL_START_RESULTS)/6_final.def
FINAL_DEF ?= $(METAL_RESULTS)/6_final.def
compare-wiring:
	python3 scripts/compare_wiring.py $(START_DEF) $(FINAL_DEF) --tech-lef $(TECH_LEF)

# A change on M2 to M7 with new connections passes. A shifted power stripe,
# an M8 wire and a moved cell must each fail.
WIRING_CASES := tests/cases/wiring
WIRING_DIR    = build/wiring
test-compare-wiring:
	@mkdir -p $(WIRING_DIR)
	@python3 scripts/compare_wiring.py $(WIRING_CASES)_start.def $(WIRING_CASES)_metal.def --tech-lef $(TECH_LEF) \
	  > $(WIRING_DIR)/metal.log || { cat $(WIRING_DIR)/metal.log; echo "compare_wiring.py failed the M3 change"; exit 1; }
	@grep -q "^wiring: layers that differ: M3$$" $(WIRING_DIR)/metal.log
	@for case in "power_bad:special nets (power grid) differ on M5" "m8_bad:shapes differ on M8" \
	             "moved_bad:components differ: 1 changed"; do \
	   name=$${case%%:*}; message=$${case#*:}; log=$(WIRING_DIR)/$$name.log; \
	   if python3 scripts/compare_wiring.py $(WIRING_CASES)_start.def $(WIRING_CASES)_$$name.def \
	        --tech-lef $(TECH_LEF) > $$log; then \
	     echo "compare_wiring.py passed $(WIRING_CASES)_$$name.def"; exit 1; fi; \
	   grep "^FAIL" $$log; \
	   grep -q "^FAIL: $$message" $$log || { echo "compare_wiring.py missed: $$message"; exit 1; }; done
	@echo "compare_wiring.py passes an M3 change and rejects power grid, M8 and placement changes"

# The cases above are cut from a routed layout and kept. This cuts them again.
cut-cases:
	python3 tests/cases/cut_cases.py $(RESULTS)/6_final.def --lef $(MACRO_LEFS)

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
# Cells by unit from the routed DEF, and congestion from the usage of every
# gcell saved with the global route.
PICTURE_LEFS := $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
                $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram_256x128.lef fakeram_256x64.lef fakeregfile_128x64.lef)

LAYOUT_PNG     ?= runs/layout.png
CONGESTION_PNG ?= runs/congestion.png

.PHONY: pictures
pictures: $(RESULTS)/6_final.def $(PICTURE_DIR)/gcell_usage.txt
	python3 scripts/layout_picture.py cells $(RESULTS)/6_final.def $(LAYOUT_PNG) --lef $(PICTURE_LEFS)
	python3 scripts/layout_picture.py congestion $(PICTURE_DIR)/gcell_usage.txt $(CONGESTION_PNG)

.PHONY: clean-flow
clean-flow:
	rm -rf $(FLOW_BUILD)
