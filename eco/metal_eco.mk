# ============================================================================
# metal_eco.mk : sources and synthesis of slope_t1_metal_eco
# ============================================================================
# The metal-only revision is the ECO revision with LANE_FENCE. Its copy of
# the sources takes the ECO revision's patches and then its own.

METAL_BUILD   ?= build/metal_eco
METAL_SRC     ?= $(METAL_BUILD)/src
METAL_PATCHES := $(ECO_PATCHES) eco/slope_t1_metal_eco.patch eco/slope_t1_metal_eco_bench.patch
METAL_INPUTS  := design.json $(METAL_PATCHES) $(shell find $(ECO_TREES) -type f -not -name '*.pyc')
METAL_STAGING  = $(METAL_SRC).new

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
.PHONY: metal-src
metal-src: $(METAL_SRC)/design.json

$(METAL_SRC)/design.json: $(METAL_INPUTS)
	rm -rf $(METAL_STAGING)
	mkdir -p $(METAL_STAGING)
	cp -r $(ECO_TREES) design.json $(METAL_STAGING)/
	for patch in $(abspath $(METAL_PATCHES)); do \
	  patch -d $(METAL_STAGING) -p1 --batch --forward --fuzz=0 -i $$patch || exit 1; \
	done
	python3 -c 'import json, sys; path, prefix, *trees = sys.argv[1:]; \
	  move = lambda item: f"{prefix}/{item}" if isinstance(item, str) and item.split("/")[0] in trees else item; \
	  hook = lambda node: {key: [move(item) for item in value] if isinstance(value, list) else move(value) for key, value in node.items()}; \
	  design = json.load(open(path), object_hook=hook); \
	  open(path, "w").write(json.dumps(design, indent=2) + "\n")' \
	  $(METAL_STAGING)/design.json $(METAL_SRC) $(ECO_TREES)
	rm -rf $(METAL_SRC)
	mv $(METAL_STAGING) $(METAL_SRC)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The netlist that equivalence and sign-off compare the metal-only layout
# with. The layout itself takes no cell from it.
METAL_SYNTH_DIR = $(METAL_BUILD)/synth
METAL_NETLIST   = $(METAL_SYNTH_DIR)/$(DESIGN).v

ifneq ($(abspath $(SYNTH_DIR)),$(abspath $(METAL_SYNTH_DIR)))
$(METAL_NETLIST): $(METAL_SRC)/design.json
	$(MAKE) --no-print-directory SYNTH_DIR=$(METAL_SYNTH_DIR) DESIGN_JSON=$(METAL_SRC)/design.json synth
endif

.PHONY: metal-synth clean-metal
metal-synth: $(METAL_NETLIST)

clean-metal:
	rm -rf $(METAL_BUILD)

# ----------------------------------------------------------------------------
# Mapping onto spare cells
# ----------------------------------------------------------------------------
# The start is the routed ECO revision. Its nets are found by function, so
# the map is made again whenever that layout changes.
METAL_START_RESULTS ?= $(ECO_RESULTS)
METAL_MAP_DIR        = $(METAL_BUILD)/map
METAL_FLOW           = $(METAL_BUILD)/flow
METAL_RESULTS        = $(METAL_FLOW)/results/asap7/$(DESIGN)/metal_eco
METAL_PATCH          = $(METAL_MAP_DIR)/patch.tcl
METAL_FIX            = eco/slope_t1_metal_eco_fix.py
METAL_START_STAMP    = $(METAL_BUILD)/start.md5

$(METAL_START_STAMP): FORCE
	@mkdir -p $(METAL_BUILD)
	@cd $(METAL_START_RESULTS) && md5sum 6_final.odb 6_final.v 6_final.def > $(abspath $@).new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(METAL_PATCH): $(METAL_START_STAMP) $(METAL_FIX) eco/metal_map.py
	@mkdir -p $(METAL_MAP_DIR)
	python3 eco/metal_map.py --netlist $(METAL_START_RESULTS)/6_final.v --def $(METAL_START_RESULTS)/6_final.def \
	  --fix $(METAL_FIX) $(addprefix --lib ,$(SLOW_CELL_LIBS) $(MACRO_LIBS)) \
	  --patch $@ --report $(METAL_MAP_DIR)/map.txt

.PHONY: metal-map
metal-map: $(METAL_PATCH)
