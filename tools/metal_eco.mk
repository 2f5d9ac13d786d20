# ============================================================================
# metal_eco.mk : layout and final stage of slope_t1_metal_eco
# ============================================================================
# laypnr runs the connection script on the routed ECO revision, and then the
# flow's final report and GDS stage of the variant metal_eco.

METAL_LOGS   = $(METAL_FLOW)/logs/asap7/$(DESIGN)/metal_eco
METAL_LAYERS ?= M2-M7

METAL_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(abspath flow/config.mk) \
               WORK_HOME=$(abspath $(METAL_FLOW)) \
               FLOW_VARIANT=metal_eco \
               OPENROAD_EXE=$(LAYPNR) \
               SYNTH_NETLIST_FILES=$(abspath $(METAL_NETLIST)) \
               DONT_USE_CELLS="$(LAYOUT_DONT_USE)"

.PHONY: metal-layout metal-final
metal-layout: $(METAL_RESULTS)/6_1_fill.odb

$(METAL_RESULTS)/6_1_fill.odb: $(METAL_PATCH) $(METAL_START_STAMP) eco/metal_layout.tcl
	rm -rf $(METAL_FLOW)
	mkdir -p $(METAL_RESULTS) $(METAL_LOGS)
	cp $(METAL_START_RESULTS)/6_final.sdc $(METAL_RESULTS)/5_route.sdc
	cp $(METAL_START_RESULTS)/6_final.sdc $(METAL_RESULTS)/6_1_fill.sdc
	METAL_START_RESULTS=$(abspath $(METAL_START_RESULTS)) METAL_PATCH=$(abspath $(METAL_PATCH)) \
	METAL_REPORT=$(abspath $(METAL_BUILD))/metal_layout.txt METAL_LAYERS=$(METAL_LAYERS) \
	  $(METAL_ORFS) run RUN_SCRIPT=$(abspath eco/metal_layout.tcl) RUN_LOG_NAME_STEM=6_0_metal
	@grep -q "^metal: cells added, moved or resized 0" $(METAL_LOGS)/6_0_metal.log \
	  || { grep "^metal:\|ERROR" $(METAL_LOGS)/6_0_metal.log | tail -20; rm -f $@; exit 1; }
	@test -f $@

metal-final: $(METAL_RESULTS)/6_1_fill.odb
	$(METAL_ORFS) do-6_report do-6_final.sdc do-gds
	cat $(METAL_MAP_DIR)/map.txt $(METAL_BUILD)/metal_layout.txt > $(METAL_BUILD)/metal_report.txt

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# The routed netlist against the patched RTL, as for the ECO revision
METAL_EQUIV_DIR = $(realpath $(METAL_BUILD))/equiv
METAL_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(METAL_SRC)/design.json"))["files"]))')

.PHONY: metal-equiv
metal-equiv: $(METAL_RESULTS)/6_final.v
	rm -rf $(METAL_EQUIV_DIR) && mkdir -p $(METAL_EQUIV_DIR)/in
	python3 scripts/drop_port.py scan_out $< $(METAL_EQUIV_DIR)/in/net.v
	$(GATESYN) ref --top $(DESIGN) $(addprefix --lib ,$(SLOW_CELL_LIBS) $(MACRO_LIBS)) --remove-port scan_out \
	  -o $(METAL_EQUIV_DIR)/in/ref.v --findings $(METAL_EQUIV_DIR)/findings.txt $(METAL_RTL_FILES)
	cp -r $(realpath $(METAL_SYNTH_DIR))/hints $(METAL_EQUIV_DIR)/in/hints
	sed "s|@LIBS@|$(shell echo $(SLOW_CELL_LIBS) $(MACRO_LIBS) | sed 's/\([^ ]*\)/\x27\1\x27/g; s/ /, /g')|" \
	  tools/eqcheck.yaml > $(METAL_EQUIV_DIR)/job.yaml
	cd $(METAL_EQUIV_DIR) && eqcheck --config job.yaml
