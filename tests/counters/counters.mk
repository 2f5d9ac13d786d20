# ============================================================================
# counters.mk : SYNC_ERRORS over its whole range, on the four levels
# ============================================================================
# The run sends stray beats only and reads SYNC_ERRORS at each carry up to
# bit 15 and at the wrap. It must pass on the sources of each level and fail
# on a copy of the base whose read of SYNC_ERRORS drops bit 15.

SYNC_ERRORS_BENCH  := tests/counters/sync_errors_tb.sv
SYNC_ERRORS_DIR     = build/sync_errors
SYNC_ERRORS_LEVELS := base eco metal grade
SYNC_ERRORS_BAD    := tests/counters/sync_errors_bit15.patch

.PHONY: test-sync-errors
test-sync-errors: eco-src metal-src grade-src
	rm -rf $(SYNC_ERRORS_DIR) && mkdir -p $(SYNC_ERRORS_DIR)
	$(foreach level,$(SYNC_ERRORS_LEVELS),\
	  $(call BENCH_BUILD,sync_errors_tb,$(SYNC_ERRORS_DIR)/$(level)_sim,\
	    $(call design_files,$(reload_json_$(level))) $(FENCE_MODELS) $(SYNC_ERRORS_BENCH)) \
	    > $(SYNC_ERRORS_DIR)/$(level)_build.log 2>&1 || { tail -5 $(SYNC_ERRORS_DIR)/$(level)_build.log; exit 1; };)
	@failed=0; \
	 $(foreach level,$(SYNC_ERRORS_LEVELS),\
	 log=$(SYNC_ERRORS_DIR)/$(level).log; \
	 $(SYNC_ERRORS_DIR)/$(level)_sim/Vsync_errors_tb \
	   +period_ns=$(call clk_period,$(reload_json_$(level))) > $$log 2>&1; \
	 $(call BENCH_VERDICT,$$log,sync errors $(level));) \
	 test $$failed -eq 0 || { echo "SYNC_ERRORS over its range: $$failed runs failed"; exit 1; }
	@echo "SYNC_ERRORS over its range: the run passes on the four levels"
	mkdir -p $(SYNC_ERRORS_DIR)/bit15
	cp -r rtl $(SYNC_ERRORS_DIR)/bit15/
	patch -d $(SYNC_ERRORS_DIR)/bit15 -p1 --batch --forward --fuzz=0 -i $(abspath $(SYNC_ERRORS_BAD))
	$(call BENCH_BUILD,sync_errors_tb,$(SYNC_ERRORS_DIR)/bit15_sim,\
	  $(addprefix $(SYNC_ERRORS_DIR)/bit15/,$(call design_files,design.json)) \
	  $(FENCE_MODELS) $(SYNC_ERRORS_BENCH)) > $(SYNC_ERRORS_DIR)/bit15_build.log 2>&1
	@if $(SYNC_ERRORS_DIR)/bit15_sim/Vsync_errors_tb +period_ns=$(call clk_period,design.json) \
	   > $(SYNC_ERRORS_DIR)/bit15.log 2>&1; then \
	   echo "the SYNC_ERRORS run passed a read that drops bit 15"; exit 1; fi
	@grep -m 1 "SYNC_ERRORS after 32768 stray beats reads 00000000, expected 00008000" $(SYNC_ERRORS_DIR)/bit15.log
	@echo "SYNC_ERRORS over its range: the run fails on a read that drops bit 15"
