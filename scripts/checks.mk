CHECKS_BUILD ?= $(CURDIR)/$(BUILD)/checks
CHECKS_VERILATOR ?= $(or $(VERILATOR),verilator)
CHECKS_TEST_BUG = tests/cases/startup_out_valid_reset.patch
CHECKS_FAULT_LIMIT = 17

.PHONY: check-startup check-startup-fault check-latency check-latency-fault

# START-UP
check-startup:
	@mkdir -p $(CHECKS_BUILD)
	bash scripts/startup_x.sh $(CHECKS_BUILD)/startup

# The copy of kvg_out without the valid reset must fail on out_valid, and not on its build.
check-startup-fault:
	@mkdir -p $(CHECKS_BUILD)
	bash scripts/startup_x.sh $(CHECKS_BUILD)/startup_fault $(CHECKS_TEST_BUG) > $(CHECKS_BUILD)/startup_fault.txt 2>&1; \
	  status=$$?; cat $(CHECKS_BUILD)/startup_fault.txt; \
	  if [ $$status -eq 1 ] && grep -q '^STARTUP FAIL: out_valid is unknown' $(CHECKS_BUILD)/startup_fault.txt; then \
	    echo "check-startup-fault: the test bug was found"; \
	  else \
	    echo "check-startup-fault: the test bug was not found (status $$status)"; exit 1; \
	  fi

# LATENCY
check-latency:
	@mkdir -p $(CHECKS_BUILD)
	VERILATOR=$(CHECKS_VERILATOR) bash scripts/latency.sh $(CHECKS_BUILD)/latency

# A limit below the measured latency must fail on the worst token, with every token measured.
# The run has its own build folder, so that both latency targets can run at once.
check-latency-fault:
	@mkdir -p $(CHECKS_BUILD)
	VERILATOR=$(CHECKS_VERILATOR) bash scripts/latency.sh $(CHECKS_BUILD)/latency_fault $(CHECKS_FAULT_LIMIT) \
	  > $(CHECKS_BUILD)/latency_fault.txt 2>&1; \
	  status=$$?; cat $(CHECKS_BUILD)/latency_fault.txt; \
	  if [ $$status -eq 1 ] && grep -q '^LATENCY tokens 4096 ' $(CHECKS_BUILD)/latency_fault.txt \
	    && grep -q '^LATENCY FAIL: worst [0-9]* cycles, above the limit of $(CHECKS_FAULT_LIMIT)$$' \
	      $(CHECKS_BUILD)/latency_fault.txt; then \
	    echo "check-latency-fault: the limit of $(CHECKS_FAULT_LIMIT) cycles failed as it must"; \
	  else \
	    echo "check-latency-fault: the limit of $(CHECKS_FAULT_LIMIT) cycles did not fail on latency (status $$status)"; exit 1; \
	  fi

# HOLD BUFFERS
# A report, not a check: hold buffers by endpoint class and clock gate, with their skew and
# their slack at FF without them. Flow mode, because hold repair runs in it. The final
# layout's report is timed on its SPEF and gives each buffer the stage that inserted it.
# Neither report starts the flow for its inputs, so that either can read another run's
# results. The script stops on a missing input.
HOLD_REPORT_ODB ?= $(CTS_ODB)
HOLD_FINAL_ODB ?= $(FINAL_ODB)
HOLD_FINAL_SPEF ?= $(RESULTS_DIR)/6_final.spef
HOLD_TREE_ODB ?= $(CTS_ODB)
HOLD_GRT_ODB ?= $(GRT_ODB)
HOLD_ECO_ODB ?= $(ECO_ODB)
HOLD_OPENROAD = SIGNOFF_MODE=flow openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/hold_buffers.tcl

.PHONY: hold-report hold-report-final

hold-report:
	@mkdir -p $(REPORTS_DIR)
	@rm -f $(REPORTS_DIR)/hold_buffers.txt
	HOLD_REPORT_ODB=$(HOLD_REPORT_ODB) HOLD_REPORT_FILE=$(REPORTS_DIR)/hold_buffers.txt HOLD_REPORT_SPEF=$(HOLD_REPORT_SPEF) \
	  $(HOLD_OPENROAD) > $(REPORTS_DIR)/hold_buffers.log 2>&1 || { tail -20 $(REPORTS_DIR)/hold_buffers.log; exit 1; }
	@cat $(REPORTS_DIR)/hold_buffers.txt

hold-report-final:
	@mkdir -p $(REPORTS_DIR)
	@rm -f $(REPORTS_DIR)/hold_buffers_final.txt
	HOLD_REPORT_ODB=$(HOLD_FINAL_ODB) HOLD_REPORT_SPEF=$(HOLD_FINAL_SPEF) HOLD_REPORT_TREE_ODB=$(HOLD_TREE_ODB) \
	  HOLD_REPORT_GRT_ODB=$(HOLD_GRT_ODB) HOLD_REPORT_ECO_ODB=$(HOLD_ECO_ODB) \
	  HOLD_REPORT_FILE=$(REPORTS_DIR)/hold_buffers_final.txt \
	  $(HOLD_OPENROAD) > $(REPORTS_DIR)/hold_buffers_final.log 2>&1 || { tail -20 $(REPORTS_DIR)/hold_buffers_final.log; exit 1; }
	@cat $(REPORTS_DIR)/hold_buffers_final.txt

# PASS-THROUGH SLEW
# A report, not a check: the slew at SS where each pass-through segment ends, on the final
# layout with its extraction (ps, the unit of the libraries), against the limit and the 80% aim of the repeater spacing.
.PHONY: pass-slew-report

pass-slew-report:
	@mkdir -p $(REPORTS_DIR)
	@for file in $(FINAL_ODB) $(RESULTS_DIR)/6_final.spef; do \
	  test -f $$file || { echo "pass-slew-report: $$file is missing"; exit 1; }; \
	done
	PASS_SLEW_ODB=$(FINAL_ODB) PASS_SLEW_SPEF=$(RESULTS_DIR)/6_final.spef PASS_SLEW_FILE=$(REPORTS_DIR)/pass_slew.txt \
	  SIGNOFF_MODE=func openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/pass_slew.tcl \
	  > $(REPORTS_DIR)/pass_slew.log 2>&1 || { tail -20 $(REPORTS_DIR)/pass_slew.log; exit 1; }

# PORT REGISTER ARRIVAL
# A report, not a check: the clock arrival of the registers that capture the input
# interfaces against the mean, one corner a session, on the final layout with its SPEF.
ARRIVAL_ODB ?= $(RESULTS_DIR)/6_final.odb
ARRIVAL_SPEF ?= $(RESULTS_DIR)/6_final.spef

.PHONY: port-arrival-report

port-arrival-report:
	@mkdir -p $(REPORTS_DIR)
	@status=0; for corner in ss ff; do \
	  rm -f $(REPORTS_DIR)/port_arrival_$$corner.txt; \
	  ARRIVAL_ODB=$(ARRIVAL_ODB) ARRIVAL_SPEF=$(ARRIVAL_SPEF) ARRIVAL_CORNER=$$corner \
	    ARRIVAL_FILE=$(REPORTS_DIR)/port_arrival_$$corner.txt SIGNOFF_MODE=flow \
	    openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/port_arrival.tcl \
	    > $(REPORTS_DIR)/port_arrival_$$corner.log 2>&1 || { tail -5 $(REPORTS_DIR)/port_arrival_$$corner.log; status=1; }; \
	  test -s $(REPORTS_DIR)/port_arrival_$$corner.txt && cat $(REPORTS_DIR)/port_arrival_$$corner.txt || status=1; \
	done; exit $$status
