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

.PHONY: eco-synth
eco-synth: eco-src
	$(MAKE) --no-print-directory SYNTH_DIR=$(ECO_SYNTH_DIR) DESIGN_JSON=$(ECO_SRC)/design.json synth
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
