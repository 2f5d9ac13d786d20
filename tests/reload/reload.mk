# ============================================================================
# reload.mk : reload after a core reset, and headers that cut a fenced lane
# ============================================================================

# clk period of a level, from its design.json
clk_period = $(shell python3 -c 'import json, sys; \
  print(next(c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk"))' $(1))

# ----------------------------------------------------------------------------
# Reload after a core reset
# ----------------------------------------------------------------------------
# Each run sweeps the release against pclk and against the other sources of
# a transfer, on the sources of each level.
RELOAD_BENCH  := tests/reload/core_reset_tb.sv
RELOAD_DIR     = build/reload_bench
RELOAD_RUNS   := core_reset ctrl_write apb_reset apb_reset_race
RELOAD_LEVELS := base eco metal grade

reload_json_base  = design.json
reload_json_eco   = $(ECO_SRC)/design.json
reload_json_metal = $(METAL_SRC)/design.json
reload_json_grade = $(GRADE_SRC)/design.json

.PHONY: test-reset-reload
test-reset-reload: eco-src metal-src grade-src
	rm -rf $(RELOAD_DIR) && mkdir -p $(RELOAD_DIR)
	$(foreach level,$(RELOAD_LEVELS),\
	  $(call BENCH_BUILD,core_reset_tb,$(RELOAD_DIR)/$(level)_sim,\
	    $(call design_files,$(reload_json_$(level))) $(FENCE_MODELS) $(RELOAD_BENCH)) \
	    > $(RELOAD_DIR)/$(level)_build.log 2>&1 || { tail -5 $(RELOAD_DIR)/$(level)_build.log; exit 1; };)
	@failed=0; \
	 $(foreach level,$(RELOAD_LEVELS),\
	 for run in $(RELOAD_RUNS); do \
	   log=$(RELOAD_DIR)/$(level)_$$run.log; \
	   $(RELOAD_DIR)/$(level)_sim/Vcore_reset_tb +test=$$run +level=$(level) \
	     +period_ns=$(call clk_period,$(reload_json_$(level))) > $$log 2>&1; \
	   $(call BENCH_VERDICT,$$log,reload $(level) $$run); \
	 done;) \
	 test $$failed -eq 0 || { echo "reload after a core reset: $$failed runs failed"; exit 1; }
	@echo "reload after a core reset: every run passes on the four levels"
	mkdir -p $(RELOAD_DIR)/unmended
	cp -r $(GRADE_SRC)/rtl $(RELOAD_DIR)/unmended/
	patch -d $(RELOAD_DIR)/unmended -p1 --batch --forward --fuzz=0 -i $(abspath $(RELOAD_BAD))
	$(call BENCH_BUILD,core_reset_tb,$(RELOAD_DIR)/unmended_sim,\
	  $(subst $(GRADE_SRC)/,$(RELOAD_DIR)/unmended/,$(call design_files,$(GRADE_SRC)/design.json)) \
	  $(FENCE_MODELS) $(RELOAD_BENCH)) > $(RELOAD_DIR)/unmended_build.log 2>&1
	@failed=0; \
	 for run in $(RELOAD_RUNS); do \
	   log=$(RELOAD_DIR)/unmended_$$run.log; \
	   $(RELOAD_DIR)/unmended_sim/Vcore_reset_tb +test=$$run +level=grade \
	     +period_ns=$(call clk_period,$(GRADE_SRC)/design.json) > $$log 2>&1; \
	   $(call BENCH_VERDICT,$$log,reload unmended grade $$run); \
	 done; \
	 test $$failed -eq $(words $(RELOAD_RUNS)) || { echo "reload bench: $$failed of $(words $(RELOAD_RUNS)) runs failed the grade without the mend"; exit 1; }
	@echo "reload after a core reset: every run fails on the grade without the mend"

# ----------------------------------------------------------------------------
# Headers that cut a block in a fenced lane
# ----------------------------------------------------------------------------
# Runs of the cut bench, for the levels with LANE_FENCE
FENCE_CUT_BENCH  := tests/fence/fence_cut_tb.sv
FENCE_CUT_RUNS   := cut_fenced cut_all_fenced
FENCE_CUT_DIR     = build/fence_cut
FENCE_CUT_LEVELS := metal grade
FENCE_CUT_BAD    := tests/fence/no_cut_fence.patch

fence_json_metal = $(METAL_SRC)/design.json
fence_json_grade = $(GRADE_SRC)/design.json

.PHONY: test-fence-cut
test-fence-cut: metal-src grade-src
	rm -rf $(FENCE_CUT_DIR) && mkdir -p $(FENCE_CUT_DIR)
	$(foreach level,$(FENCE_CUT_LEVELS),\
	  $(call BENCH_BUILD,fence_cut_tb,$(FENCE_CUT_DIR)/$(level)_sim,\
	    $(call design_files,$(fence_json_$(level))) $(FENCE_MODELS) $(FENCE_CUT_BENCH)) \
	    > $(FENCE_CUT_DIR)/$(level)_build.log 2>&1 || { tail -5 $(FENCE_CUT_DIR)/$(level)_build.log; exit 1; };)
	@failed=0; \
	 $(foreach level,$(FENCE_CUT_LEVELS),\
	 for run in $(FENCE_CUT_RUNS); do \
	   log=$(FENCE_CUT_DIR)/$(level)_$$run.log; \
	   $(FENCE_CUT_DIR)/$(level)_sim/Vfence_cut_tb +test=$$run \
	     +period_ns=$(call clk_period,$(fence_json_$(level))) > $$log 2>&1; \
	   $(call BENCH_VERDICT,$$log,fence $(level) $$run); \
	 done;) \
	 test $$failed -eq 0 || { echo "headers that cut a fenced lane: $$failed runs failed"; exit 1; }
	@echo "headers that cut a fenced lane: every run passes on the metal-only revision and the grade"
	mkdir -p $(FENCE_CUT_DIR)/uncut
	cp -r $(METAL_SRC)/rtl $(FENCE_CUT_DIR)/uncut/
	patch -d $(FENCE_CUT_DIR)/uncut -p1 --batch --forward --fuzz=0 -i $(abspath $(FENCE_CUT_BAD))
	$(call BENCH_BUILD,fence_cut_tb,$(FENCE_CUT_DIR)/uncut_sim,\
	  $(subst $(METAL_SRC)/,$(FENCE_CUT_DIR)/uncut/,$(call design_files,$(METAL_SRC)/design.json)) \
	  $(FENCE_MODELS) $(FENCE_CUT_BENCH)) > $(FENCE_CUT_DIR)/uncut_build.log 2>&1
	@failed=0; \
	 for run in $(FENCE_CUT_RUNS); do \
	   log=$(FENCE_CUT_DIR)/uncut_$$run.log; \
	   $(FENCE_CUT_DIR)/uncut_sim/Vfence_cut_tb +test=$$run +period_ns=1.111 > $$log 2>&1; \
	   $(call BENCH_VERDICT,$$log,fence uncut metal $$run); \
	 done; \
	 test $$failed -eq $(words $(FENCE_CUT_RUNS)) || { echo "cut bench: $$failed of $(words $(FENCE_CUT_RUNS)) cut runs failed without the mend"; exit 1; }
	@echo "headers that cut a fenced lane: every run fails on the metal-only revision without the mend"
