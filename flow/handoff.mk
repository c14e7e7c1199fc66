HANDOFF_DIR = $(FLOW_BUILD)/handoff
HANDOFF_WORK = $(OBJECTS_DIR)/handoff
HANDOFF_ODB ?= $(RESULTS_DIR)/6_final.odb
HANDOFF_GDS ?= $(FINAL_GDS)
HANDOFF_NETLIST ?= $(RESULTS_DIR)/6_final.v
HANDOFF_SPEF ?= $(RESULTS_DIR)/6_final.spef
HANDOFF_PIN_ORDER ?= $(RESULTS_DIR)/pin_order.txt
HANDOFF_THREADS ?= 4
HANDOFF_OPENROAD = NUM_CORES=$(HANDOFF_THREADS) $(NO_ASLR) openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_FAULT = tests/cases/handoff_mismatch
HANDOFF_BUDGET_FAULT = tests/cases/handoff_budget
HANDOFF_BLOCKED_LAYERS = M1 M2 M3 M4 M5 M6 M7
HANDOFF_COMMITTED = $(HANDOFF_FOLDER)
HANDOFF_STEM = $(HANDOFF_DIR)/$(DESIGN_NAME)

# Views copied from the results. A trial on an earlier database leaves out the ones whose
# source does not exist yet (HANDOFF_COPIES='v pins').
HANDOFF_COPIES = gds v spef pins
HANDOFF_SOURCE_gds = $(HANDOFF_GDS)
HANDOFF_SOURCE_v = $(HANDOFF_NETLIST)
HANDOFF_SOURCE_spef = $(HANDOFF_SPEF)
HANDOFF_SOURCE_pins = $(HANDOFF_PIN_ORDER)
HANDOFF_FILE_gds = $(HANDOFF_STEM).gds
HANDOFF_FILE_v = $(HANDOFF_STEM).v
HANDOFF_FILE_spef = $(HANDOFF_STEM).spef
HANDOFF_FILE_pins = $(HANDOFF_STEM)_pins.txt

HANDOFF_VIEWS = $(foreach view,$(HANDOFF_COPIES),$(HANDOFF_FILE_$(view))) $(HANDOFF_STEM).lef \
  $(HANDOFF_STEM)_ss.lib $(HANDOFF_STEM)_ff.lib $(HANDOFF_STEM)_func.sdc $(HANDOFF_STEM)_shift.sdc

.PHONY: handoff handoff-commit check-handoff check-handoff-fault check-handoff-budget-fault

handoff: $(HANDOFF_VIEWS) check-handoff

# The flow's results are not prerequisites of the views, so that the hand-off never starts
# a stage. Their sizes and times are kept in a file that changes only with them, and a
# missing one stops the target.
HANDOFF_SOURCES = $(HANDOFF_ODB) $(foreach view,$(HANDOFF_COPIES),$(HANDOFF_SOURCE_$(view)))
HANDOFF_STAMP = $(HANDOFF_WORK)/sources.txt

$(HANDOFF_STAMP): FORCE
	@mkdir -p $(HANDOFF_WORK)
	@missing=0; for file in $(HANDOFF_SOURCES); do \
	  test -f $$file || { echo "handoff: $$file is missing"; missing=1; }; \
	done; exit $$missing
	@stat -c '%n %s %Y' $(HANDOFF_SOURCES) | cmp -s - $@ || stat -c '%n %s %Y' $(HANDOFF_SOURCES) > $@

# COPIES
$(HANDOFF_STEM).gds: $(HANDOFF_STAMP)
	@mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_GDS) $@

$(HANDOFF_STEM).v: $(HANDOFF_STAMP)
	@mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_NETLIST) $@

# The PDK's extraction rules hold one RC model, so one SPEF serves both corners. Both
# timing models are written from it.
$(HANDOFF_STEM).spef: $(HANDOFF_STAMP)
	@mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_SPEF) $@

$(HANDOFF_STEM)_pins.txt: $(HANDOFF_STAMP)
	@mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_PIN_ORDER) $@

# ABSTRACT
$(HANDOFF_STEM).lef: $(HANDOFF_STAMP) $(STAGE_SCRIPTS)/handoff_lef.tcl
	@mkdir -p $(HANDOFF_DIR) $(LOG_DIR)
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_LEF=$@ $(HANDOFF_OPENROAD) $(STAGE_SCRIPTS)/handoff_lef.tcl \
	  > $(LOG_DIR)/handoff_lef.log 2>&1 || { tail -20 $(LOG_DIR)/handoff_lef.log; rm -f $@; exit 1; }

# CONSTRAINTS
# Written by OpenSTA from the project's SDC, read with the clock tree built and after the
# final SPEF at both corners, so every object is resolved, every port delay counts from the
# reference register that sign-off chooses, and the file needs none of the procedures that
# the SDC sources.
$(HANDOFF_STEM)_%.sdc: $(HANDOFF_STAMP) $(SDC_FILE) $(STAGE_SCRIPTS)/handoff_sdc.tcl
	@mkdir -p $(HANDOFF_DIR) $(LOG_DIR)
	SIGNOFF_MODE=$* HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_SDC=$@ \
	  $(HANDOFF_OPENROAD) $(STAGE_SCRIPTS)/handoff_sdc.tcl \
	  > $(LOG_DIR)/handoff_sdc_$*.log 2>&1 || { tail -20 $(LOG_DIR)/handoff_sdc_$*.log; rm -f $@; exit 1; }
	@grep '^NOTE' $(LOG_DIR)/handoff_sdc_$*.log

# TIMING MODELS
# write_timing_model counts the input ports' driving cell into every arc, the clock ports'
# included, and the parent then times its own drivers on top. The models are therefore
# written from a copy of the SDC without set_driving_cell, and the copy must have no such
# line left.
$(HANDOFF_WORK)/$(DESIGN_NAME)_undriven.sdc: $(SDC_FILE)
	@mkdir -p $(HANDOFF_WORK)
	grep -v '^set_driving_cell ' $(SDC_FILE) > $@
	@grep -q '^set_driving_cell ' $(SDC_FILE) && ! grep -q 'set_driving_cell' $@ \
	  || { echo "handoff: set_driving_cell not removed from $@"; rm -f $@; exit 1; }

HANDOFF_LIB_FILES_ss = $(SLOW_LIB_FILES)
HANDOFF_LIB_FILES_ff = $(FAST_LIB_FILES)

$(HANDOFF_STEM)_%.lib: $(HANDOFF_STAMP) $(HANDOFF_WORK)/$(DESIGN_NAME)_undriven.sdc \
  $(STAGE_SCRIPTS)/handoff_lib.tcl
	@mkdir -p $(HANDOFF_DIR) $(LOG_DIR)
	SIGNOFF_MODE=func SDC_FILE=$(HANDOFF_WORK)/$(DESIGN_NAME)_undriven.sdc HANDOFF_ODB=$(HANDOFF_ODB) \
	  HANDOFF_LIB_FILES='$(HANDOFF_LIB_FILES_$*)' HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_LIBRARY=$(DESIGN_NAME)_$* \
	  HANDOFF_LIB=$@ $(HANDOFF_OPENROAD) $(STAGE_SCRIPTS)/handoff_lib.tcl > $(LOG_DIR)/handoff_lib_$*.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/handoff_lib_$*.log; rm -f $@; exit 1; }
	@grep '^NOTE' $(LOG_DIR)/handoff_lib_$*.log

# AGREEMENT OF THE VIEWS
# The views must agree with each other, the LEF with the pin order, and every port of
# the SS model with the period less its delay in the functional SDC.
HANDOFF_CHECK = $(PYTHON) scripts/check_handoff.py --cell $(DESIGN_NAME)

check-handoff: $(HANDOFF_STEM).lef $(HANDOFF_STEM)_ss.lib $(HANDOFF_STEM)_ff.lib $(HANDOFF_STEM).v \
  $(HANDOFF_STEM)_func.sdc $(HANDOFF_STEM)_pins.txt
	$(HANDOFF_CHECK) --lef $(HANDOFF_STEM).lef --liberty $(HANDOFF_STEM)_ss.lib $(HANDOFF_STEM)_ff.lib \
	  --netlist $(HANDOFF_STEM).v --pin-order $(HANDOFF_STEM)_pins.txt --blocked-layers $(HANDOFF_BLOCKED_LAYERS) \
	  --budget-liberty $(HANDOFF_STEM)_ss.lib --sdc $(HANDOFF_STEM)_func.sdc --allowances signoff/omsk_kvg_common.toml

# COMMITTED VIEWS
# The abstract, both timing models and the pin order are kept in handoff/ for the
# attention-core top. They are copied unchanged, with the line that names their target.
handoff-commit: check-handoff
	@mkdir -p $(HANDOFF_COMMITTED)
	cp $(HANDOFF_STEM).lef $(HANDOFF_STEM)_ss.lib $(HANDOFF_STEM)_ff.lib $(HANDOFF_STEM)_pins.txt $(HANDOFF_COMMITTED)/

# FAULT CASES
# A case must end with status 1 and with exactly its expected FAIL lines.
define handoff_fault
	@mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_CHECK) $(2) > $(HANDOFF_WORK)/$(1).txt 2>&1; \
	  status=$$?; cat $(HANDOFF_WORK)/$(1).txt; \
	  printf '%s\n' $(3) > $(HANDOFF_WORK)/$(1)_expected.txt; \
	  if [ $$status -eq 1 ] && grep '^FAIL' $(HANDOFF_WORK)/$(1).txt | cmp -s - $(HANDOFF_WORK)/$(1)_expected.txt; then \
	    echo "$@: failed on $(4), as it must"; \
	  else \
	    echo "$@: did not fail on exactly $(4) (status $$status)"; exit 1; \
	  fi
endef

# The mismatched views have four faults: cmd_data[3] is missing from the Liberty bus,
# out_valid is an input there, VSS is a signal pin there instead of a pg_pin, and scan_en
# is in the netlist alone. Each must be found, in every view that it touches, and nothing
# else.
HANDOFF_FAULT_LINES = \
  'FAIL ports: 1 LEF port not in $(DESIGN_NAME)_ss (cmd_data[3])' \
  'FAIL direction: out_valid is output in LEF and input in $(DESIGN_NAME)_ss' \
  'FAIL ports: 1 $(DESIGN_NAME)_ss port not in LEF (VSS)' \
  'FAIL ports: 2 netlist ports not in $(DESIGN_NAME)_ss (cmd_data[3] scan_en)' \
  'FAIL direction: out_valid is output in netlist and input in $(DESIGN_NAME)_ss' \
  'FAIL supplies: VSS is primary_ground in LEF and no pg_pin in $(DESIGN_NAME)_ss' \
  'FAIL ports: 1 netlist port not in LEF (scan_en)'

check-handoff-fault:
	$(call handoff_fault,check_fault,--lef $(HANDOFF_FAULT)/$(DESIGN_NAME).lef \
	  --liberty $(HANDOFF_FAULT)/$(DESIGN_NAME).lib --netlist $(HANDOFF_FAULT)/$(DESIGN_NAME).v,\
	  $(HANDOFF_FAULT_LINES),the four faults of the mismatched views)

# The budget case agrees in every view and with its pin order. Its one fault is the setup
# of pass_in[1], 120 ps, which with the tree's 398 ps leaves 45 ps less than the 473 ps
# that the pass-through's input delay allows.
HANDOFF_BUDGET_FAULT_LINES = \
  'FAIL budget: pass_in[1] needs 518.2 ps of core_clk (setup 120.0 + insertion 398.1), its budget is 473.0 (943 - input delay 470)'

check-handoff-budget-fault:
	$(call handoff_fault,check_budget_fault,--lef $(HANDOFF_BUDGET_FAULT)/$(DESIGN_NAME).lef \
	  --liberty $(HANDOFF_BUDGET_FAULT)/$(DESIGN_NAME)_ss.lib --netlist $(HANDOFF_BUDGET_FAULT)/$(DESIGN_NAME).v \
	  --pin-order $(HANDOFF_BUDGET_FAULT)/$(DESIGN_NAME)_pins.txt --blocked-layers $(HANDOFF_BLOCKED_LAYERS) \
	  --budget-liberty $(HANDOFF_BUDGET_FAULT)/$(DESIGN_NAME)_ss.lib --sdc $(HANDOFF_BUDGET_FAULT)/$(DESIGN_NAME)_func.sdc,\
	  $(HANDOFF_BUDGET_FAULT_LINES),the setup of pass_in[1])

# Both fault cases need no flow results, so make checks runs them in CI.
checks: check-handoff-budget-fault
