# ============================================================================
# metal_eco.mk : sources and synthesis of slope_t1_metal_eco
# ============================================================================
# The metal-only revision is the ECO revision with LANE_FENCE. Its copy of
# the sources takes the ECO revision's patches and then its own.

METAL_BUILD   ?= build/metal_eco
METAL_SRC     ?= $(METAL_BUILD)/src
METAL_PATCHES := $(ECO_PATCHES) eco/slope_t1_metal_eco.patch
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
