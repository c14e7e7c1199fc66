SCAN_ODB ?= $(RESULTS_DIR)/3_3_stitch.odb
SCAN_CHAIN_REPORT ?= $(REPORTS_DIR)/3_3_scan_chains.txt
SCAN_BUILD ?= $(FLOW_BUILD)/scan
SCAN_NETLIST = $(SCAN_BUILD)/$(basename $(notdir $(SCAN_ODB))).v
SCAN_FAULT = tests/cases/scan_broken_chain.py
SCAN_FAULT_CHAIN = 3

.PHONY: check-scan check-scan-fault check-scan-final

# SCAN SHIFT
# The netlist is named after its database, so that a check of a later stage's database
# never reads the stitched one's netlist.
$(SCAN_NETLIST): $(SCAN_ODB) scripts/scan_shift.tcl
	@mkdir -p $(SCAN_BUILD)
	SCAN_ODB=$(SCAN_ODB) SCAN_NETLIST=$@ $(OPENROAD_STAGE) scripts/scan_shift.tcl > $(SCAN_BUILD)/netlist.log 2>&1 \
	  || { tail -20 $(SCAN_BUILD)/netlist.log; rm -f $@; exit 1; }

check-scan: $(SCAN_NETLIST)
	bash scripts/scan_shift.sh $(SCAN_BUILD)/shift $(SCAN_NETLIST) $(SCAN_CHAIN_REPORT)

# The final layout's netlist, with the tree and the hold buffers in the chains, against
# the order that the tree stage gave them.
check-scan-final:
	$(MAKE) --no-print-directory check-scan SCAN_ODB=$(RESULTS_DIR)/6_final.odb SCAN_BUILD=$(FLOW_BUILD)/scan_final \
	  SCAN_CHAIN_REPORT=$(REPORTS_DIR)/4_1_scan_chains.txt

# The copy with one flop bypassed must fail on its chain, and every other chain must pass.
check-scan-fault: $(SCAN_NETLIST)
	bash scripts/scan_shift.sh $(SCAN_BUILD)/shift_fault $(SCAN_NETLIST) $(SCAN_CHAIN_REPORT) \
	  $(SCAN_FAULT) $(SCAN_FAULT_CHAIN) > $(SCAN_BUILD)/shift_fault.txt 2>&1; \
	  status=$$?; cat $(SCAN_BUILD)/shift_fault.txt; \
	  passed=$$(grep -c '^SCAN PASS chain' $(SCAN_BUILD)/shift_fault.txt); \
	  if [ $$status -eq 1 ] && grep -q '^SCAN FAIL chain $(SCAN_FAULT_CHAIN):' $(SCAN_BUILD)/shift_fault.txt \
	    && [ $$passed -eq $$(($(SCAN_CHAINS) - 1)) ]; then \
	    echo "check-scan-fault: the bypassed flop failed chain $(SCAN_FAULT_CHAIN), and no other"; \
	  else \
	    echo "check-scan-fault: the bypassed flop was not found on chain $(SCAN_FAULT_CHAIN) alone (status $$status)"; exit 1; \
	  fi
