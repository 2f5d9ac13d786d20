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
SYNTH_CLOCK_GATE := ICGx2_ASAP7_75t_L
SYNTH_CLOCK_GATE_MIN_BITS := 4

$(SYNTH_NETLIST): $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl
	@mkdir -p $(SYNTH_DIR)
	DESIGN_NAME=$(DESIGN) NUM_LANES=$(NUM_LANES) SYNTH_DIR=$(SYNTH_DIR) \
	SYNTH_LIBS="$(SLOW_CELL_LIBS) $(MACRO_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" \
	SYNTH_SDC=$(FUNC_SDC) SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) SYNTH_CLOCK_GATE_MIN_BITS=$(SYNTH_CLOCK_GATE_MIN_BITS) \
	RTL_FILES="$(RTL_FILES)" RTL_INCLUDES="$(RTL_INCLUDES)" \
	$(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# FLOW_CONFIG names the flow settings: the block's, or a grade's.
FLOW_CONFIG ?= flow/config.mk

# The tree builder takes the latencies that pre_cts.tcl sets on the memory
# clock pins as skew to build (-latency_as_skew), and then removes them.
# The block's leaf clusters hold at most 20 sinks. The default of up to 64
# gave the mended netlist 1,747 tree buffers and 2,182 hold buffers, mostly
# on scan inputs between neighbours of a chain, and 62,755 placed cells
# against the goal of 62,500; with 20, 1,719 and 1,740 (62,302 cells). The
# grade takes the same rule. The flow takes the netlist as given.
# Its own synthesis targets are marked old (-o) so that a later call does not
# rebuild the stages before it.
TREE_ARGS ?= -latency_as_skew -sink_clustering_size 20

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
         WORK_HOME=$(abspath $(FLOW_BUILD)) \
         OPENROAD_EXE=$(LAYPNR) \
         SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) \
         DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
         CTS_ARGS="$(TREE_ARGS)" \
         -o $(abspath $(RESULTS))/1_2_yosys.v \
         -o $(abspath $(RESULTS))/1_2_yosys.sdc

# Opens a saved step in a layout session, as the flow's scripts do.
LAYOUT_SHELL = $(LAYPNR) -exit

# ----------------------------------------------------------------------------
# Global-route usage
# ----------------------------------------------------------------------------
# Only the layout tool reads its own databases, so it writes the usage of
# every gcell for the congestion picture.
$(PICTURE_DIR)/gcell_usage.txt: $(RESULTS)/5_1_grt.odb scripts/gcell_usage.tcl
	@mkdir -p $(PICTURE_DIR)
	GRT_DB=$(abspath $<) USAGE_FILE=$(abspath $@) \
	  $(LAYPNR) -threads 4 -exit -no_splash scripts/gcell_usage.tcl > $(PICTURE_DIR)/gcell_usage.log 2>&1 \
	  || { tail -5 $(PICTURE_DIR)/gcell_usage.log; rm -f $@; exit 1; }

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
	cp -r $(realpath $(SYNTH_DIR))/hints $(EQUIV_DIR)/in/hints
	sed "s|@LIBS@|$(shell echo $(SLOW_CELL_LIBS) $(MACRO_LIBS) | sed 's/\([^ ]*\)/\x27\1\x27/g; s/ /, /g')|" \
	  tools/eqcheck.yaml > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && eqcheck --config job.yaml

# The placed netlist carries scan: its chains are off with scan_en at 0, and
# the scan outputs, which the RTL ties low, are taken off both sides.
PLACED_EQUIV_DIR = $(realpath $(FLOW_BUILD))/equiv_place

.PHONY: equiv-place
equiv-place: $(RESULTS)/3_place.odb
	rm -rf $(PLACED_EQUIV_DIR) && mkdir -p $(PLACED_EQUIV_DIR)/in
	echo "read_db $(abspath $(RESULTS))/3_place.odb; write_verilog $(PLACED_EQUIV_DIR)/placed.v" \
	  > $(PLACED_EQUIV_DIR)/write.tcl
	$(LAYPNR) -exit $(PLACED_EQUIV_DIR)/write.tcl > $(PLACED_EQUIV_DIR)/write.log 2>&1
	python3 scripts/drop_port.py scan_out $(PLACED_EQUIV_DIR)/placed.v $(PLACED_EQUIV_DIR)/in/net.v
	$(GATESYN) ref --top $(DESIGN) $(addprefix --lib ,$(SLOW_CELL_LIBS) $(MACRO_LIBS)) --remove-port scan_out \
	  -o $(PLACED_EQUIV_DIR)/in/ref.v --findings $(PLACED_EQUIV_DIR)/findings.txt $(RTL_FILES)
	cp -r $(realpath $(SYNTH_DIR))/hints $(PLACED_EQUIV_DIR)/in/hints
	sed "s|@LIBS@|$(shell echo $(SLOW_CELL_LIBS) $(MACRO_LIBS) | sed 's/\([^ ]*\)/\x27\1\x27/g; s/ /, /g')|" \
	  tools/eqcheck.yaml > $(PLACED_EQUIV_DIR)/job.yaml
	cd $(PLACED_EQUIV_DIR) && eqcheck --config job.yaml

# ----------------------------------------------------------------------------
# Testbench build
# ----------------------------------------------------------------------------
# Poppy's Verilator front end takes the options of the sign-off bench build
# and builds in about a second. $(call BENCH_BUILD,TOP,FOLDER,FILES) leaves
# FOLDER/VTOP, which runs from the project root.
BENCH_BUILD = poppy verilate --binary --timing -Wno-fatal --top-module $(1) -Mdir $(2) -j 4 $(3)

# $(call BENCH_VERDICT,LOG,NAME) follows the run in the same shell line. The
# run passes when it exits 0, its last line above the closing report (the
# lines that start with "- ") is BENCH PASS, and its log holds no BENCH FAIL,
# %Error or failed assertion. A failed run adds one to the shell's $failed.
BENCH_VERDICT = status=$$?; \
  if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $(1) | tail -n 1)" = "BENCH PASS" ] \
     && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $(1); then \
    echo "$(2): pass"; \
  else \
    echo "$(2): FAIL (exit $$status)"; grep -m 4 '^ERROR' $(1); failed=$$((failed + 1)); \
  fi

# ----------------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------------
# No control output may be unknown once both resets have acted. The same
# check run without the resets must fail, which shows that it can.
XCHECK_DIR    = $(FLOW_BUILD)/xcheck
XCHECK_MODELS = sim/macros/fakeram_256x128.sv sim/macros/fakeram_256x64.sv \
                sim/macros/fakeregfile_128x64.sv sim/cells/ICGx2_ASAP7_75t_L.sv

.PHONY: xcheck
xcheck:
	@mkdir -p $(XCHECK_DIR)
	@printf '%s\n' $(RTL_FILES) $(XCHECK_MODELS) tests/xcheck/reset_xcheck_tb.sv > $(XCHECK_DIR)/rtl.f
	poppy sim -f $(XCHECK_DIR)/rtl.f --top reset_xcheck_tb > $(XCHECK_DIR)/rtl.log 2>&1 \
	  || { tail -5 $(XCHECK_DIR)/rtl.log; exit 1; }
	@grep -q "XCHECK PASS" $(XCHECK_DIR)/rtl.log
	@if poppy sim -f $(XCHECK_DIR)/rtl.f --top reset_xcheck_tb +skip_reset=1 > $(XCHECK_DIR)/no_reset.log 2>&1; then \
	   echo "reset check passed without a reset"; exit 1; fi
	@grep -q "XCHECK FAIL" $(XCHECK_DIR)/no_reset.log
	@echo "reset check: control outputs known after reset, and unknown without it"

# ----------------------------------------------------------------------------
# Own layout checks
# ----------------------------------------------------------------------------
# The routed databases are read by the layout tool that wrote them.
CHECK_DIR = $(FLOW_BUILD)/checks

.PHONY: check-channels check-clocks
check-channels:
	@mkdir -p $(CHECK_DIR)
	RESULTS_DIR=$(abspath $(RESULTS)) CHECK_DIR=$(abspath $(CHECK_DIR)) \
	  $(LAYPNR) -threads 4 -exit -no_splash scripts/check_channels.tcl
check-clocks:
	@mkdir -p $(CHECK_DIR)
	RESULTS_DIR=$(abspath $(RESULTS)) CHECK_DIR=$(abspath $(CHECK_DIR)) \
	  $(LAYPNR) -threads 4 -exit -no_splash scripts/check_clocks.tcl

# Setup endpoints of clk by path class on the routed design at SS
# (scripts/path_classes.tcl)
.PHONY: path-classes
path-classes:
	@mkdir -p $(CHECK_DIR)
	RESULTS_DIR=$(abspath $(RESULTS)) SDC_FILE=$(abspath $(FUNC_SDC)) \
	  $(LAYPNR) -threads 4 -exit -no_splash scripts/path_classes_run.tcl > $(CHECK_DIR)/path_classes.log 2>&1 \
	  || { tail -5 $(CHECK_DIR)/path_classes.log; exit 1; }
	@grep "^path classes:" $(CHECK_DIR)/path_classes.log

# Worst paths into and out of the macros and into the gate enables, setup at
# SS and hold at FF in func (scripts/key_paths.tcl)
KEY_SDC_DIR ?= $(dir $(FUNC_SDC))

.PHONY: key-paths
key-paths:
	@mkdir -p $(CHECK_DIR)
	for corner in SS FF; do \
	  RESULTS_DIR=$(abspath $(RESULTS)) SDC_DIR=$(abspath $(KEY_SDC_DIR)) CORNER=$$corner MODE=func \
	    $(LAYPNR) -threads 4 -exit -no_splash scripts/key_paths.tcl > $(CHECK_DIR)/key_paths_$$corner.log 2>&1 \
	    || { tail -5 $(CHECK_DIR)/key_paths_$$corner.log; exit 1; }; \
	  grep -E "^===|^Startpoint|^Endpoint|slack \(" $(CHECK_DIR)/key_paths_$$corner.log; done

# Layout-added cells of the routed design by cause (scripts/repair_causes.tcl)
.PHONY: repair-causes
repair-causes:
	@mkdir -p $(CHECK_DIR)
	DB_FILE=$(abspath $(RESULTS))/6_final.odb $(LAYPNR) -threads 4 -exit -no_splash scripts/repair_causes.tcl \
	  > $(CHECK_DIR)/repair_causes.log 2>&1 || { tail -5 $(CHECK_DIR)/repair_causes.log; exit 1; }
	@sed -n '/^cells by cause/,$$p' $(CHECK_DIR)/repair_causes.log

# ----------------------------------------------------------------------------
# Unit table
# ----------------------------------------------------------------------------
# A second synthesis keeps every module, with logic optimized across their
# borders, and counts cells, registers and gates by unit. Inverters behind
# register outputs are counted in the flat netlist.
UNIT_DIR = $(FLOW_BUILD)/units

.PHONY: unit-table
unit-table: $(SYNTH_NETLIST)
	@mkdir -p $(UNIT_DIR)
	DESIGN_NAME=$(DESIGN) NUM_LANES=$(NUM_LANES) SYNTH_DIR=$(UNIT_DIR) SYNTH_BY_UNIT=1 \
	SYNTH_LIBS="$(SLOW_CELL_LIBS) $(MACRO_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" \
	SYNTH_SDC=$(FUNC_SDC) SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) SYNTH_CLOCK_GATE_MIN_BITS=$(SYNTH_CLOCK_GATE_MIN_BITS) \
	RTL_FILES="$(RTL_FILES)" RTL_INCLUDES="$(RTL_INCLUDES)" \
	$(GATESYN) tools/synth.tcl > $(UNIT_DIR)/synth.log 2>&1 \
	  || { tail -20 $(UNIT_DIR)/synth.log; exit 1; }
	python3 scripts/unit_table.py $(UNIT_DIR)/cell_usage.txt
	python3 scripts/register_outputs.py $(SYNTH_NETLIST)
