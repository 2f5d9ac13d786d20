# ============================================================================
# scan.mk : scan shift simulation of the routed netlist
# ============================================================================
# The routed database is written out as Verilog by the layout tool, the
# cells are modelled from the typical Liberty views, and Poppy flushes a
# random pattern through every chain.

SCAN_DIR      = $(FLOW_BUILD)/scan
SCAN_ODB      = $(RESULTS)/6_final.odb
SCAN_LIBS     = $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
                  $(wildcard $(NLDM)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*)))
SCAN_MODELS   = sim/cells/ICGx2_ASAP7_75t_L.sv $(wildcard sim/macros/*.sv)
SCAN_BENCH    = tests/scan/scan_shift_tb.sv
SCAN_BYPASS   = 5
SCAN_SIM      = poppy sim --top scan_shift_tb --timescale 1ns/1ps --threads 4

# ----------------------------------------------------------------------------
# Netlist and chain list
# ----------------------------------------------------------------------------
$(SCAN_DIR)/final.v: $(SCAN_ODB)
	@mkdir -p $(SCAN_DIR)
	echo "read_db $(abspath $<); write_verilog $(abspath $@)" > $(SCAN_DIR)/write.tcl
	$(LAYPNR) -exit $(SCAN_DIR)/write.tcl > $(SCAN_DIR)/write.log 2>&1 \
	  || { tail -5 $(SCAN_DIR)/write.log; exit 1; }

$(SCAN_DIR)/expected.f $(SCAN_DIR)/broken.v &: $(SCAN_DIR)/final.v scripts/scan_chains.py
	python3 scripts/scan_chains.py $< $(SCAN_DIR)/expected.f \
	  --bypass $(SCAN_BYPASS) --broken $(SCAN_DIR)/broken.v

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# The clock gates have no function in Liberty, so they are skipped here and
# taken from sim/cells. Fillers, decaps and taps get empty modules.
$(SCAN_DIR)/cells.v: $(SCAN_DIR)/final.v
	rm -rf $(SCAN_DIR)/lib && mkdir -p $(SCAN_DIR)/lib
	for lib in $(SCAN_LIBS); do \
	  case $$lib in *.gz) gunzip -c $$lib > $(SCAN_DIR)/lib/$$(basename $$lib .gz) ;; \
	                *)    cp $$lib $(SCAN_DIR)/lib/ ;; esac; done
	yosys -q -l $(SCAN_DIR)/yosys.log -p "read_liberty -ignore_redef -ignore_miss_func \
	  -ignore_miss_data_latch $(SCAN_DIR)/lib/*; write_verilog -noattr $@.tmp"
	grep -ohE "^ *(DECAP|FILLER|TAPCELL)[A-Za-z0-9_]*" $< | sort -u \
	  | awk '{ print "module " $$1 "; endmodule" }' >> $@.tmp
	mv $@.tmp $@

$(SCAN_DIR)/%.f: $(SCAN_DIR)/%.v $(SCAN_DIR)/cells.v $(SCAN_MODELS) $(SCAN_BENCH)
	printf '%s\n' $(SCAN_DIR)/cells.v $(abspath $(SCAN_MODELS)) $< $(abspath $(SCAN_BENCH)) > $@

# ----------------------------------------------------------------------------
# Shift
# ----------------------------------------------------------------------------
# The broken copy must fail on exactly the bypassed chain, which shows that
# the bench sees a chain one flip-flop short.
.PHONY: scan-shift scan-shift-broken
scan-shift: $(SCAN_DIR)/final.f $(SCAN_DIR)/expected.f
	$(SCAN_SIM) -f $(SCAN_DIR)/final.f -f $(SCAN_DIR)/expected.f > $(SCAN_DIR)/shift.log 2>&1 \
	  || { tail -20 $(SCAN_DIR)/shift.log; exit 1; }
	@grep "^scan chain\|^SCAN" $(SCAN_DIR)/shift.log
	@grep -q "^SCAN PASS" $(SCAN_DIR)/shift.log

scan-shift-broken: $(SCAN_DIR)/broken.f $(SCAN_DIR)/expected.f
	$(SCAN_SIM) -f $(SCAN_DIR)/broken.f -f $(SCAN_DIR)/expected.f > $(SCAN_DIR)/broken.log 2>&1 \
	  || { tail -20 $(SCAN_DIR)/broken.log; exit 1; }
	@grep "^SCAN" $(SCAN_DIR)/broken.log
	@if grep -q "^SCAN PASS" $(SCAN_DIR)/broken.log; then \
	   echo "scan shift passed with chain $(SCAN_BYPASS) broken"; exit 1; fi
	@test "$$(grep -c '^SCAN FAIL chain' $(SCAN_DIR)/broken.log)" = 1
	@grep -q "^SCAN FAIL chain $(SCAN_BYPASS):" $(SCAN_DIR)/broken.log
	@echo "scan shift: the bench fails on chain $(SCAN_BYPASS) with one flip-flop bypassed"

# ----------------------------------------------------------------------------
# Four-state reset check of the routed netlist
# ----------------------------------------------------------------------------
# The same check on the routed netlist, with the cell models of the scan
# shift simulation. Its scan outputs are left out, since they are chain tails.
.PHONY: xcheck-netlist
xcheck-netlist: $(SCAN_DIR)/final.v $(SCAN_DIR)/cells.v
	@mkdir -p $(XCHECK_DIR)
	@printf '%s\n' $(SCAN_DIR)/cells.v $(XCHECK_MODELS) $(SCAN_DIR)/final.v tests/xcheck/reset_xcheck_tb.sv > $(XCHECK_DIR)/netlist.f
	poppy sim -f $(XCHECK_DIR)/netlist.f --top reset_xcheck_tb --timescale 1ns/1ps +netlist=1 > $(XCHECK_DIR)/netlist.log 2>&1 \
	  || { tail -5 $(XCHECK_DIR)/netlist.log; exit 1; }
	@grep -q "XCHECK PASS" $(XCHECK_DIR)/netlist.log
	@if poppy sim -f $(XCHECK_DIR)/netlist.f --top reset_xcheck_tb --timescale 1ns/1ps +netlist=1 +skip_reset=1 \
	     > $(XCHECK_DIR)/netlist_no_reset.log 2>&1; then \
	   echo "netlist reset check passed without a reset"; exit 1; fi
	@grep -q "XCHECK FAIL" $(XCHECK_DIR)/netlist_no_reset.log
	@echo "netlist reset check: control outputs known after reset, and unknown without it"
