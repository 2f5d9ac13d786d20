# ============================================================================
# eco.mk : patched sources and synthesis of slope_t1_eco
# ============================================================================

ECO_BUILD ?= build/eco
ECO_SRC   ?= $(ECO_BUILD)/src

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# The copy is built beside the tree and moved into place once every patch
# has applied, so a failed patch leaves no copy that make takes as current.
# The bench patch is optional.
ECO_TREES   := rtl tb tests sim
ECO_PATCHES := eco/slope_t1_eco.patch $(wildcard eco/slope_t1_eco_bench.patch)
ECO_INPUTS  := design.json $(ECO_PATCHES) $(shell find $(ECO_TREES) -type f -not -name '*.pyc')
ECO_STAGING  = $(ECO_SRC).new

.PHONY: eco-src
eco-src: $(ECO_SRC)/design.json

# Paths of the copied trees in design.json are moved into the copy, relative
# to the repository root like those of the base.
$(ECO_SRC)/design.json: $(ECO_INPUTS)
	rm -rf $(ECO_STAGING)
	mkdir -p $(ECO_STAGING)
	cp -r $(ECO_TREES) design.json $(ECO_STAGING)/
	for patch in $(abspath $(ECO_PATCHES)); do \
	  patch -d $(ECO_STAGING) -p1 --batch --forward --fuzz=0 -i $$patch || exit 1; \
	done
	python3 -c 'import json, sys; path, prefix, *trees = sys.argv[1:]; \
	  move = lambda item: f"{prefix}/{item}" if isinstance(item, str) and item.split("/")[0] in trees else item; \
	  hook = lambda node: {key: [move(item) for item in value] if isinstance(value, list) else move(value) for key, value in node.items()}; \
	  design = json.load(open(path), object_hook=hook); \
	  open(path, "w").write(json.dumps(design, indent=2) + "\n")' \
	  $(ECO_STAGING)/design.json $(ECO_SRC) $(ECO_TREES)
	rm -rf $(ECO_SRC)
	mv $(ECO_STAGING) $(ECO_SRC)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The base synthesis rule runs again on the copy, in a folder of its own.
# The base netlist is compared as it stands and never rebuilt from here,
# because a new one would restart the base layout.
ECO_SYNTH_DIR    = $(ECO_BUILD)/synth
ECO_NETLIST      = $(ECO_SYNTH_DIR)/$(DESIGN).v
ECO_BASE_NETLIST ?= $(SYNTH_NETLIST)

# Instance lines of kit cells and macros, and of flip-flops alone
ECO_CELL_LINE := '^ +([A-Za-z0-9]+_ASAP7_75t_[A-Z]+|fake(ram|regfile)_[0-9x]+) '
ECO_FLOP_LINE := '^ +DFF[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ '

# The base's synthesis rule runs in a make of its own, which reads the
# copy's design.json for its sources. That make builds the same file by the
# base's rule, so this rule stays out of it.
ifneq ($(abspath $(SYNTH_DIR)),$(abspath $(ECO_SYNTH_DIR)))
$(ECO_NETLIST): $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory SYNTH_DIR=$(ECO_SYNTH_DIR) DESIGN_JSON=$(ECO_SRC)/design.json synth
endif

.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)
	@test -f $(ECO_BASE_NETLIST) || { echo "no base netlist $(ECO_BASE_NETLIST)"; exit 1; }
	@grep -E $(ECO_FLOP_LINE) $(ECO_BASE_NETLIST) | awk '{print $$2}' | sed 's/^\\//; s/\$$.*//' | sort > $(ECO_SYNTH_DIR)/base_registers.txt
	@grep -E $(ECO_FLOP_LINE) $(ECO_NETLIST) | awk '{print $$2}' | sed 's/^\\//; s/\$$.*//' | sort > $(ECO_SYNTH_DIR)/eco_registers.txt
	@base_cells=$$(grep -cE $(ECO_CELL_LINE) $(ECO_BASE_NETLIST)); \
	 eco_cells=$$(grep -cE $(ECO_CELL_LINE) $(ECO_NETLIST)); \
	 base_registers=$$(wc -l < $(ECO_SYNTH_DIR)/base_registers.txt); \
	 eco_registers=$$(wc -l < $(ECO_SYNTH_DIR)/eco_registers.txt); \
	 echo "cells      base $$base_cells  eco $$eco_cells  added $$((eco_cells - base_cells))"; \
	 echo "registers  base $$base_registers  eco $$eco_registers  added $$((eco_registers - base_registers))"
	@cd $(ECO_SYNTH_DIR) && comm -13 base_registers.txt eco_registers.txt | sed 's/^/new register     /'
	@cd $(ECO_SYNTH_DIR) && comm -23 base_registers.txt eco_registers.txt | sed 's/^/removed register /'

.PHONY: clean-eco
clean-eco:
	rm -rf $(ECO_BUILD)

# ----------------------------------------------------------------------------
# Mapping onto the routed base
# ----------------------------------------------------------------------------
# The base is any routed run folder of the base revision.
ECO_BASE_RESULTS ?= $(RESULTS)
ECO_MAP_DIR       = $(ECO_BUILD)/map
ECO_FLOW          = $(ECO_BUILD)/flow
ECO_RESULTS       = $(ECO_FLOW)/results/asap7/$(DESIGN)/eco
ECO_PATCH         = $(ECO_MAP_DIR)/patch.tcl

# The base is followed by content: the stamp changes only when the base's
# final database or netlist does, wherever the run folder lies.
ECO_BASE_STAMP = $(ECO_BUILD)/base.md5

$(ECO_BASE_STAMP): FORCE
	@mkdir -p $(ECO_BUILD)
	@cd $(ECO_BASE_RESULTS) && md5sum 6_final.odb 6_final.v 6_final.def > $(abspath $@).new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

$(ECO_PATCH): $(ECO_NETLIST) $(ECO_BASE_STAMP) eco/eco_map.py
	@mkdir -p $(ECO_MAP_DIR)
	python3 eco/eco_map.py --base $(ECO_BASE_RESULTS)/6_final.v --eco $(ECO_NETLIST) \
	  $(addprefix --lib ,$(SLOW_CELL_LIBS) $(MACRO_LIBS)) \
	  --patch $@ --report $(ECO_MAP_DIR)/map.txt --workdir $(ECO_MAP_DIR)

.PHONY: eco-map
eco-map: $(ECO_PATCH)

# ----------------------------------------------------------------------------
# Frozen macros and power grid
# ----------------------------------------------------------------------------
.PHONY: check-frozen test-check-frozen
check-frozen: $(ECO_RESULTS)/6_final.def
	python3 scripts/check_frozen.py $(ECO_BASE_RESULTS)/6_final.def $<

# Copies of the ECO layout with one macro moved and one power wire shifted
# must both fail, each on its own rule.
ECO_FROZEN_DIR = $(ECO_BUILD)/frozen

test-check-frozen: $(ECO_RESULTS)/6_final.def
	@mkdir -p $(ECO_FROZEN_DIR)
	awk '!done && / fake[a-z_0-9x]+ \+ (FIXED|PLACED) \( / { sub(/\( [0-9]+ /, "( 1000 "); done = 1 } { print }' \
	  $< > $(ECO_FROZEN_DIR)/macro_moved.def
	awk '/^SPECIALNETS/ { special = 1 } special && !done && / NEW M[0-9]/ { sub(/\( /, "( 1"); done = 1 } { print }' \
	  $< > $(ECO_FROZEN_DIR)/power_shifted.def
	@for case in macro_moved:"moved from" power_shifted:"wires differ"; do \
	   name=$${case%%:*}; rule=$${case#*:}; \
	   if python3 scripts/check_frozen.py $(ECO_BASE_RESULTS)/6_final.def $(ECO_FROZEN_DIR)/$$name.def \
	        > $(ECO_FROZEN_DIR)/$$name.log; then \
	     echo "check_frozen.py passed $$name.def"; exit 1; fi; \
	   grep -q "FAIL: .*$$rule" $(ECO_FROZEN_DIR)/$$name.log || { echo "check_frozen.py missed: $$rule"; exit 1; }; \
	   grep "FAIL" $(ECO_FROZEN_DIR)/$$name.log; \
	 done
	@rm -f $(ECO_FROZEN_DIR)/*.def
	@echo "check_frozen.py rejects a moved macro and a shifted power wire"
