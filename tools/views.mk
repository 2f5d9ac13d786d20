# ============================================================================
# views.mk : hand-off views of a routed revision
# ============================================================================

VIEW_DB        ?= $(RESULTS)/6_final.odb
VIEW_GDS       ?= $(dir $(VIEW_DB))6_final.gds
VIEW_SDC_FUNC  ?= $(FUNC_SDC)
VIEW_SDC_SHIFT ?= $(SHIFT_SDC)
VIEW_OUT       ?= $(FLOW_BUILD)/views
VIEW_WORK       = $(VIEW_OUT)/work

VIEW_SESSION    = $(LAYPNR) -threads 4 -exit -no_splash
VIEW_CORNERS   := ss ff
VIEW_LIBS_ss    = $(SLOW_CELL_LIBS) $(MACRO_LIBS)
VIEW_LIBS_ff    = $(FAST_CELL_LIBS) $(MACRO_LIBS)

VIEW_BASE       = $(VIEW_OUT)/$(DESIGN)
VIEW_SPEFS      = $(foreach corner,$(VIEW_CORNERS),$(VIEW_BASE)_$(corner).spef)
VIEW_FILES      = $(VIEW_BASE).gds $(VIEW_BASE).lef $(VIEW_BASE).v \
                  $(foreach corner,$(VIEW_CORNERS),$(VIEW_BASE)_$(corner).lib) $(VIEW_SPEFS) \
                  $(VIEW_BASE)_func.sdc $(VIEW_BASE)_shift.sdc

.PHONY: views
views: $(VIEW_OUT)/manifest.txt
	@cat $<

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# A GDS older than its database belongs to an earlier state of the layout.
$(VIEW_BASE).gds: $(VIEW_GDS) $(VIEW_DB)
	@mkdir -p $(@D)
	@if [ $(VIEW_DB) -nt $(VIEW_GDS) ]; then echo "$(VIEW_GDS) is older than $(VIEW_DB)"; exit 1; fi
	cp $(VIEW_GDS) $@

$(VIEW_BASE).lef $(VIEW_BASE).v &: $(VIEW_DB) scripts/views_abstract.tcl
	@mkdir -p $(VIEW_WORK)
	VIEW_DB=$(abspath $(VIEW_DB)) VIEW_LEF=$(abspath $(VIEW_BASE).lef) VIEW_NETLIST=$(abspath $(VIEW_BASE).v) \
	  $(VIEW_SESSION) scripts/views_abstract.tcl > $(VIEW_WORK)/abstract.log 2>&1 \
	  || { tail -20 $(VIEW_WORK)/abstract.log; rm -f $(VIEW_BASE).lef $(VIEW_BASE).v; exit 1; }

# ----------------------------------------------------------------------------
# Parasitics and timing models
# ----------------------------------------------------------------------------
# write_timing_model can add the driving cell of the clock port to every arc,
# so the models are written from a copy of the functional constraints without
# set_driving_cell.
$(VIEW_WORK)/func_model.sdc: $(VIEW_SDC_FUNC)
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@.tmp
	@if grep -n set_driving_cell $@.tmp; then echo "$<: set_driving_cell left in the copy"; rm $@.tmp; exit 1; fi
	mv $@.tmp $@

$(VIEW_BASE)_%.lib $(VIEW_BASE)_%.spef: $(VIEW_DB) $(VIEW_WORK)/func_model.sdc scripts/views_corner.tcl
	$(if $(VIEW_LIBS_$*),,$(error no libraries for corner $*))
	VIEW_DB=$(abspath $(VIEW_DB)) VIEW_LIBS="$(VIEW_LIBS_$*)" VIEW_SDC=$(abspath $(VIEW_WORK)/func_model.sdc) \
	VIEW_SPEF=$(abspath $(VIEW_BASE)_$*.spef) VIEW_LIB=$(abspath $(VIEW_BASE)_$*.lib) \
	  $(VIEW_SESSION) scripts/views_corner.tcl > $(VIEW_WORK)/corner_$*.log 2>&1 \
	  || { tail -20 $(VIEW_WORK)/corner_$*.log; rm -f $(VIEW_BASE)_$*.lib $(VIEW_BASE)_$*.spef; exit 1; }

# ----------------------------------------------------------------------------
# Mode constraints
# ----------------------------------------------------------------------------
# Written by the session that read them, with the parasitics of both corners.
$(VIEW_BASE)_func.sdc:  MODE_SDC = $(VIEW_SDC_FUNC)
$(VIEW_BASE)_shift.sdc: MODE_SDC = $(VIEW_SDC_SHIFT)
$(VIEW_BASE)_func.sdc:  $(VIEW_SDC_FUNC)
$(VIEW_BASE)_shift.sdc: $(VIEW_SDC_SHIFT)

$(VIEW_BASE)_%.sdc: $(VIEW_DB) $(VIEW_SPEFS) scripts/views_mode.tcl
	VIEW_DB=$(abspath $(VIEW_DB)) VIEW_SDC=$(abspath $(MODE_SDC)) VIEW_MODE_SDC=$(abspath $@) \
	VIEW_SPEFS="$(foreach corner,$(VIEW_CORNERS),$(corner) $(abspath $(VIEW_BASE)_$(corner).spef))" \
	$(foreach corner,$(VIEW_CORNERS),VIEW_LIBS_$(corner)="$(VIEW_LIBS_$(corner))") \
	  $(VIEW_SESSION) scripts/views_mode.tcl > $(VIEW_WORK)/mode_$*.log 2>&1 \
	  || { tail -20 $(VIEW_WORK)/mode_$*.log; rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
# Check and manifest
# ----------------------------------------------------------------------------
$(VIEW_OUT)/manifest.txt: $(VIEW_FILES) scripts/views_check_lef.tcl
	VIEW_LEF=$(abspath $(VIEW_BASE).lef) $(VIEW_SESSION) scripts/views_check_lef.tcl \
	  > $(VIEW_WORK)/check_lef.log 2>&1 || { tail -5 $(VIEW_WORK)/check_lef.log; exit 1; }
	@grep -h "VDD and VSS present" $(VIEW_WORK)/check_lef.log
	@{ echo "# $(DESIGN) hand-off views of $(abspath $(VIEW_DB))"; \
	   echo "# database md5 $$(md5sum < $(VIEW_DB) | cut -d' ' -f1)"; \
	   printf '%-24s %12s  %s\n' file bytes md5; \
	   for file in $(VIEW_FILES); do \
	     printf '%-24s %12d  %s\n' $$(basename $$file) $$(stat -c %s $$file) $$(md5sum < $$file | cut -d' ' -f1); \
	   done; } > $@.tmp
	mv $@.tmp $@
