# ============================================================================
# spares.mk : dont_touch flags of the spare cells, written by laypnr
# ============================================================================
# Only laypnr reads its own databases, so it lists the flags of every spare
# cell and tie net for check_spares.py, one file per revision.

SPARE_DIR         ?= build/spares
SPARE_FLAGS        = $(SPARE_DIR)/base_flags.txt
METAL_SPARE_FLAGS  = $(SPARE_DIR)/metal_eco_flags.txt

SPARE_FLAGS_RUN = @mkdir -p $(SPARE_DIR) && \
  SPARE_DB=$(abspath $<) SPARE_FLAGS=$(abspath $@) \
  $(LAYPNR) -threads 4 -exit -no_splash scripts/spare_flags.tcl > $@.log 2>&1 \
  || { tail -5 $@.log; rm -f $@; exit 1; }

$(SPARE_FLAGS): $(RESULTS)/6_final.odb scripts/spare_flags.tcl
	$(SPARE_FLAGS_RUN)

$(METAL_SPARE_FLAGS): $(METAL_RESULTS)/6_final.odb scripts/spare_flags.tcl
	$(SPARE_FLAGS_RUN)
