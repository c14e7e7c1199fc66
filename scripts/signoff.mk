CHECK_VT_ODB ?= $(RESULTS_DIR)/6_final.odb
CHECK_UTILIZATION_ODB ?= $(RESULTS_DIR)/6_final.odb
CHECK_SYNTH_REPORT ?= $(REPORTS_DIR)/synth_stat.txt
CHECK_CLOCK_ODB ?= $(CTS_ODB)
CHECK_CLOCK_LIMITS ?= scripts/clock_limits.mk
CHECK_CLOCK_FAULT_ODB ?= $(PLACED_ODB)
CHECK_CROSSBAR_ODB ?= $(GRT_ODB)
CHECK_CROSSBAR_REPORT ?= $(REPORTS_DIR)/5_grt_congestion.rpt
CHECK_CROSSBAR_LOG ?= $(LOG_DIR)/5_1_grt.log

# The scan shift check joins the list through this variable, set before this file is included.
OWN_CHECKS_SCAN ?=

# The checks judge the functional mode, whatever mode the stages are timed in.
CHECK_OPENROAD = SIGNOFF_MODE=func openroad -no_init -no_splash -threads $(NUM_CORES) -exit
CHECK_LINES = '^(PASS|FAIL|NOTE|SUMMARY|CHECK)'

# Prints a check's verdict lines, or the end of its log when it stopped before a verdict,
# and returns its status.
show_check = status=$$?; grep -E $(CHECK_LINES) $(1); grep -q '^CHECK ' $(1) || tail -5 $(1); exit $$status

.PHONY: own-checks check-physical-stitched check-vt check-vt-fault check-utilization check-utilization-fault \
  check-clock check-clock-fault check-clock-final check-crossbar check-crossbar-fault

own-checks: check-startup check-startup-fault check-latency check-latency-fault \
  check-vt check-vt-fault check-utilization check-utilization-fault \
  check-clock check-clock-fault check-clock-final check-crossbar check-crossbar-fault check-physical-stitched \
  $(OWN_CHECKS_SCAN)

# FLOORPLAN AND CHAINS AFTER STITCHING
check-physical-stitched: $(STITCHED_ODB)
	@mkdir -p $(REPORTS_DIR)
	CHECK_ODB=$(STITCHED_ODB) CHECK_SETTINGS=flow/config.mk $(CHECK_OPENROAD) scripts/check_physical.tcl \
	  > $(REPORTS_DIR)/check_physical_stitched.txt 2>&1; \
	  $(call show_check,$(REPORTS_DIR)/check_physical_stitched.txt)

# VT MIX
check-vt: $(CHECK_VT_ODB)
	@mkdir -p $(REPORTS_DIR)
	CHECK_ODB=$(CHECK_VT_ODB) $(CHECK_OPENROAD) scripts/check_vt.tcl > $(REPORTS_DIR)/check_vt.txt 2>&1; \
	  $(call show_check,$(REPORTS_DIR)/check_vt.txt)

# Four SLVT cells of ten must fail, with the two taps of the case left out of the count.
check-vt-fault:
	@mkdir -p $(REPORTS_DIR)
	CHECK_ODB=tests/cases/check_vt_slvt_heavy.v $(CHECK_OPENROAD) scripts/check_vt.tcl \
	  > $(REPORTS_DIR)/check_vt_fault.txt 2>&1; \
	  status=$$?; grep -E $(CHECK_LINES) $(REPORTS_DIR)/check_vt_fault.txt; \
	  if [ $$status -eq 1 ] && grep -q '^FAIL SLVT: 4 of 10 cells (40.0%)' $(REPORTS_DIR)/check_vt_fault.txt \
	    && grep -q '^NOTE vt: 10 cells counted, 2 physical-only' $(REPORTS_DIR)/check_vt_fault.txt; then \
	    echo "check-vt-fault: the SLVT-heavy case failed on its share, as it must"; \
	  else \
	    echo "check-vt-fault: the SLVT-heavy case did not fail on its share (status $$status)"; exit 1; \
	  fi

# UTILIZATION
check-utilization: $(CHECK_UTILIZATION_ODB)
	@mkdir -p $(REPORTS_DIR)
	CHECK_ODB=$(CHECK_UTILIZATION_ODB) CHECK_SETTINGS=flow/config.mk CHECK_SYNTH_REPORT=$(CHECK_SYNTH_REPORT) \
	  $(CHECK_OPENROAD) scripts/check_utilization.tcl > $(REPORTS_DIR)/check_utilization.txt 2>&1; \
	  $(call show_check,$(REPORTS_DIR)/check_utilization.txt)

# An outline set for 40% at 2:1 must fail on the measured aspect ratio and sizing.
check-utilization-fault: $(CHECK_UTILIZATION_ODB)
	@mkdir -p $(REPORTS_DIR)
	CHECK_ODB=$(CHECK_UTILIZATION_ODB) CHECK_SETTINGS=tests/cases/check_utilization_wrong.mk \
	  CHECK_SYNTH_REPORT=$(CHECK_SYNTH_REPORT) $(CHECK_OPENROAD) scripts/check_utilization.tcl \
	  > $(REPORTS_DIR)/check_utilization_fault.txt 2>&1; \
	  status=$$?; grep -E $(CHECK_LINES) $(REPORTS_DIR)/check_utilization_fault.txt; \
	  if [ $$status -eq 1 ] && grep -q '^FAIL aspect ratio:' $(REPORTS_DIR)/check_utilization_fault.txt \
	    && grep -q '^FAIL outline sizing:' $(REPORTS_DIR)/check_utilization_fault.txt; then \
	    echo "check-utilization-fault: the wrong outline failed on aspect ratio and sizing, as it must"; \
	  else \
	    echo "check-utilization-fault: the wrong outline did not fail on both items (status $$status)"; exit 1; \
	  fi

# CLOCK TREE
check-clock: $(CHECK_CLOCK_ODB)
	@mkdir -p $(REPORTS_DIR)
	CHECK_ODB=$(CHECK_CLOCK_ODB) CHECK_LIMITS=$(CHECK_CLOCK_LIMITS) $(CHECK_OPENROAD) scripts/check_clock.tcl \
	  > $(REPORTS_DIR)/check_clock.txt 2>&1; \
	  $(call show_check,$(REPORTS_DIR)/check_clock.txt)

# The final layout with its extracted parasitics, one corner a session.
CHECK_CLOCK_FINAL_ODB ?= $(RESULTS_DIR)/6_final.odb
CHECK_CLOCK_FINAL_SPEF ?= $(RESULTS_DIR)/6_final.spef

check-clock-final: $(CHECK_CLOCK_FINAL_ODB) $(CHECK_CLOCK_FINAL_SPEF)
	@mkdir -p $(REPORTS_DIR)
	@status=0; for corner in ss ff; do \
	  CHECK_ODB=$(CHECK_CLOCK_FINAL_ODB) CHECK_SPEF=$(CHECK_CLOCK_FINAL_SPEF) CHECK_CORNER=$$corner \
	    CHECK_LIMITS=$(CHECK_CLOCK_LIMITS) $(CHECK_OPENROAD) scripts/check_clock.tcl \
	    > $(REPORTS_DIR)/check_clock_final_$$corner.txt 2>&1 || status=1; \
	  grep -E $(CHECK_LINES) $(REPORTS_DIR)/check_clock_final_$$corner.txt; \
	  grep -q '^CHECK ' $(REPORTS_DIR)/check_clock_final_$$corner.txt || { tail -5 $(REPORTS_DIR)/check_clock_final_$$corner.txt; status=1; }; \
	done; exit $$status

# The placed database has no tree, and the tight limits are below any tree, so both runs
# must fail for those reasons.
check-clock-fault: $(CHECK_CLOCK_FAULT_ODB) $(CHECK_CLOCK_ODB)
	@mkdir -p $(REPORTS_DIR)
	CHECK_ODB=$(CHECK_CLOCK_FAULT_ODB) CHECK_LIMITS=$(CHECK_CLOCK_LIMITS) $(CHECK_OPENROAD) scripts/check_clock.tcl \
	  > $(REPORTS_DIR)/check_clock_fault.txt 2>&1; \
	  status=$$?; grep -E $(CHECK_LINES) $(REPORTS_DIR)/check_clock_fault.txt; \
	  if [ $$status -eq 1 ] && grep -q '^FAIL clock tree: 0 clock pins on tree buffers' $(REPORTS_DIR)/check_clock_fault.txt; then \
	    echo "check-clock-fault: the placed database failed for want of a tree, as it must"; \
	  else \
	    echo "check-clock-fault: the placed database did not fail on its missing tree (status $$status)"; exit 1; \
	  fi
	CHECK_ODB=$(CHECK_CLOCK_ODB) CHECK_LIMITS=tests/cases/check_clock_tight.mk $(CHECK_OPENROAD) scripts/check_clock.tcl \
	  > $(REPORTS_DIR)/check_clock_tight.txt 2>&1; \
	  status=$$?; grep -E $(CHECK_LINES) $(REPORTS_DIR)/check_clock_tight.txt; \
	  if [ $$status -ne 1 ]; then echo "check-clock-fault: the tight limits ended with status $$status"; exit 1; fi; \
	  for item in 'core_clk insertion' 'core_clk spread' 'apb_clk insertion' 'apb_clk spread'; do \
	    grep -q "^FAIL $$item at SS:" $(REPORTS_DIR)/check_clock_tight.txt \
	      || { echo "check-clock-fault: the tight limits did not fail on $$item"; exit 1; }; \
	  done
	@echo "check-clock-fault: the tight limits failed on insertion and spread of both clocks, as they must"
	CHECK_ODB=$(CHECK_CLOCK_ODB) CHECK_CORNER=ff CHECK_LIMITS=tests/cases/check_clock_tight.mk $(CHECK_OPENROAD) \
	  scripts/check_clock.tcl > $(REPORTS_DIR)/check_clock_tight_ff.txt 2>&1; \
	  status=$$?; grep -E $(CHECK_LINES) $(REPORTS_DIR)/check_clock_tight_ff.txt; \
	  if [ $$status -eq 1 ] && grep -q '^FAIL core_clk insertion at FF:' $(REPORTS_DIR)/check_clock_tight_ff.txt \
	    && grep -q '^FAIL core_clk spread at FF:' $(REPORTS_DIR)/check_clock_tight_ff.txt; then \
	    echo "check-clock-fault: the tight limits failed at FF alone, as they must"; \
	  else \
	    echo "check-clock-fault: the tight limits did not fail at FF alone (status $$status)"; exit 1; \
	  fi
	CHECK_ODB=$(CHECK_CLOCK_ODB) CHECK_CORNER=ss CHECK_SPEF=tests/cases/no_such.spef CHECK_LIMITS=$(CHECK_CLOCK_LIMITS) \
	  $(CHECK_OPENROAD) scripts/check_clock.tcl > $(REPORTS_DIR)/check_clock_no_spef.txt 2>&1; \
	  status=$$?; grep -E $(CHECK_LINES) $(REPORTS_DIR)/check_clock_no_spef.txt; \
	  if [ $$status -eq 1 ] && grep -q '^FAIL input: tests/cases/no_such.spef is missing' $(REPORTS_DIR)/check_clock_no_spef.txt; then \
	    echo "check-clock-fault: a missing parasitics file failed the check, as it must"; \
	  else \
	    echo "check-clock-fault: a missing parasitics file did not fail the check (status $$status)"; exit 1; \
	  fi

# CROSSBAR
# The SUMMARY line is the crossbar column of the runs table.
check-crossbar: $(CHECK_CROSSBAR_ODB)
	@mkdir -p $(REPORTS_DIR)
	CHECK_ODB=$(CHECK_CROSSBAR_ODB) CHECK_CONGESTION=$(CHECK_CROSSBAR_REPORT) CHECK_GRT_LOG=$(CHECK_CROSSBAR_LOG) \
	  $(CHECK_OPENROAD) \
	  scripts/check_crossbar.tcl > $(REPORTS_DIR)/check_crossbar.txt 2>&1; \
	  $(call show_check,$(REPORTS_DIR)/check_crossbar.txt)

# The small report has two gcells with crossbar nets (overflow 2 and 1 in one, 1 in the
# other) and one gcell without, so the counts are known. The truncated report must be refused.
check-crossbar-fault: $(CHECK_CROSSBAR_ODB)
	@mkdir -p $(REPORTS_DIR)
	CHECK_ODB=$(CHECK_CROSSBAR_ODB) CHECK_CONGESTION=tests/cases/check_crossbar_congestion.rpt $(CHECK_OPENROAD) \
	  scripts/check_crossbar.tcl > $(REPORTS_DIR)/check_crossbar_fault.txt 2>&1; \
	  status=$$?; grep -E $(CHECK_LINES) $(REPORTS_DIR)/check_crossbar_fault.txt; \
	  if [ $$status -eq 1 ] && grep -q '^NOTE congestion: 3 overflowing gcells, total overflow 8,' \
	      $(REPORTS_DIR)/check_crossbar_fault.txt \
	    && grep -q ', in overflowing gcells 2, overflow 4$$' $(REPORTS_DIR)/check_crossbar_fault.txt \
	    && grep -q '^FAIL crossbar overflow: 4 in 2 gcells' $(REPORTS_DIR)/check_crossbar_fault.txt; then \
	    echo "check-crossbar-fault: the small report failed on its 4 crossbar overflow, as it must"; \
	  else \
	    echo "check-crossbar-fault: the small report was not counted as expected (status $$status)"; exit 1; \
	  fi
	CHECK_ODB=$(CHECK_CROSSBAR_ODB) CHECK_CONGESTION=tests/cases/check_crossbar_truncated.rpt $(CHECK_OPENROAD) \
	  scripts/check_crossbar.tcl > $(REPORTS_DIR)/check_crossbar_truncated.txt 2>&1; \
	  status=$$?; grep -E $(CHECK_LINES) $(REPORTS_DIR)/check_crossbar_truncated.txt; \
	  if [ $$status -eq 1 ] && grep -q '^FAIL congestion report:' $(REPORTS_DIR)/check_crossbar_truncated.txt \
	    && ! grep -q '^SUMMARY' $(REPORTS_DIR)/check_crossbar_truncated.txt; then \
	    echo "check-crossbar-fault: the truncated report was refused, as it must be"; \
	  else \
	    echo "check-crossbar-fault: the truncated report was not refused (status $$status)"; exit 1; \
	  fi
