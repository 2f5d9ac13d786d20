# ============================================================================
# eco.mk : layout and final stage of slope_t1_eco
# ============================================================================
# laypnr runs the edit script on the base database and then the flow's
# final report and GDS stage of the variant eco.

ECO_LOGS = $(ECO_FLOW)/logs/asap7/$(DESIGN)/eco

ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(abspath flow/config.mk) \
             WORK_HOME=$(abspath $(ECO_FLOW)) \
             FLOW_VARIANT=eco \
             OPENROAD_EXE=$(LAYPNR) \
             SYNTH_NETLIST_FILES=$(abspath $(ECO_NETLIST)) \
             DONT_USE_CELLS="$(LAYOUT_DONT_USE)"

# ----------------------------------------------------------------------------
# Edit
# ----------------------------------------------------------------------------
# The stage database of the variant is 6_1_fill, which the final stage reads
# with the base's constraints.
.PHONY: eco-layout eco-final
eco-layout: eco-synth $(ECO_RESULTS)/6_1_fill.odb

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_PATCH) $(ECO_BASE_STAMP) eco/eco_layout.tcl
	rm -rf $(ECO_FLOW)
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	cp $(ECO_BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(ECO_BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	ECO_BASE_RESULTS=$(abspath $(ECO_BASE_RESULTS)) ECO_PATCH=$(abspath $(ECO_PATCH)) \
	ECO_REPORT=$(abspath $(ECO_BUILD))/eco_layout.txt \
	  $(ECO_ORFS) run RUN_SCRIPT=$(abspath eco/eco_layout.tcl) RUN_LOG_NAME_STEM=6_0_eco
	@grep -q "^eco: base cells moved 0" $(ECO_LOGS)/6_0_eco.log \
	  || { grep "^eco:\|ERROR" $(ECO_LOGS)/6_0_eco.log | tail -20; rm -f $@; exit 1; }
	@test -f $@

# ----------------------------------------------------------------------------
# Final stage
# ----------------------------------------------------------------------------
eco-final: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_report do-6_final.sdc do-gds
	cat $(ECO_MAP_DIR)/map.txt $(ECO_BUILD)/eco_layout.txt > $(ECO_BUILD)/eco_report.txt

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# The routed ECO netlist against the patched RTL, as equiv-place does for the
# base: scan off, the scan outputs taken off both sides, the hints of the
# ECO synthesis.
ECO_EQUIV_DIR = $(realpath $(ECO_BUILD))/equiv
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))')

.PHONY: eco-equiv
eco-equiv: $(ECO_RESULTS)/6_final.v
	rm -rf $(ECO_EQUIV_DIR) && mkdir -p $(ECO_EQUIV_DIR)/in
	python3 scripts/drop_port.py scan_out $< $(ECO_EQUIV_DIR)/in/net.v
	$(GATESYN) ref --top $(DESIGN) $(addprefix --lib ,$(SLOW_CELL_LIBS) $(MACRO_LIBS)) --remove-port scan_out \
	  -o $(ECO_EQUIV_DIR)/in/ref.v --findings $(ECO_EQUIV_DIR)/findings.txt $(ECO_RTL_FILES)
	cp -r $(realpath $(ECO_SYNTH_DIR))/hints $(ECO_EQUIV_DIR)/in/hints
	sed "s|@LIBS@|$(shell echo $(SLOW_CELL_LIBS) $(MACRO_LIBS) | sed 's/\([^ ]*\)/\x27\1\x27/g; s/ /, /g')|" \
	  tools/eqcheck.yaml > $(ECO_EQUIV_DIR)/job.yaml
	cd $(ECO_EQUIV_DIR) && eqcheck --config job.yaml
