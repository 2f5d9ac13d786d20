# ============================================================================
# tools.mk : synthesis and layout tool invocations
# ============================================================================
# gatesyn synthesizes, laypnr runs every layout step of the ORFS makefile.

GATESYN := gatesyn
LAYPNR  := $(shell command -v laypnr)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH_LEAK_PRICE := 0.1
SYNTH_THREADS    := 4

$(SYNTH_NETLIST): $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl
	@mkdir -p $(SYNTH_DIR)
	DESIGN_NAME=$(DESIGN) NUM_LANES=$(NUM_LANES) SYNTH_DIR=$(SYNTH_DIR) \
	SYNTH_LIBS="$(SLOW_CELL_LIBS) $(MACRO_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" \
	SYNTH_SDC=$(FUNC_SDC) SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	RTL_FILES="$(RTL_FILES)" RTL_INCLUDES="$(RTL_INCLUDES)" \
	$(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# The flow takes the netlist as given. Its own synthesis targets are marked
# old (-o) so that a later call does not rebuild the stages before it.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(abspath flow/config.mk) \
         WORK_HOME=$(abspath $(FLOW_BUILD)) \
         OPENROAD_EXE=$(LAYPNR) \
         SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) \
         DONT_USE_CELLS="$(DONT_USE)" \
         -o $(abspath $(RESULTS))/1_2_yosys.v \
         -o $(abspath $(RESULTS))/1_2_yosys.sdc

# Opens a saved step in a layout session, as the flow's scripts do.
LAYOUT_SHELL = $(LAYPNR) -exit

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# eqcheck refuses inputs in its working folder and paths through links, so
# the job runs in the real build folder with its inputs one level down.
EQUIV_DIR = $(realpath $(FLOW_BUILD))/equiv

.PHONY: equiv-synth
equiv-synth: $(SYNTH_NETLIST)
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(GATESYN) ref --top $(DESIGN) $(addprefix --lib ,$(SLOW_CELL_LIBS) $(MACRO_LIBS)) \
	  -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/findings.txt $(RTL_FILES)
	cp $(SYNTH_NETLIST) $(EQUIV_DIR)/in/net.v
	cp -r $(realpath $(SYNTH_DIR))/stages $(EQUIV_DIR)/in/stages
	sed "s|@LIBS@|$(shell echo $(SLOW_CELL_LIBS) $(MACRO_LIBS) | sed 's/\([^ ]*\)/\x27\1\x27/g; s/ /, /g')|" \
	  tools/eqcheck.yaml > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && eqcheck --config job.yaml
