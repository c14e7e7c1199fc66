# Omsk-KVG build: simulation, model checking, flow stages and checks.

SHELL := /bin/bash
PYTHON ?= python3
VERILATOR ?= verilator
SIM_BUILD = build/sim
RTL_FILES = rtl/kvg_pkg.sv $(filter-out rtl/kvg_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_MODELS = $(sort $(wildcard tb/models/*.sv))
TB_FILES = tb/kvg_tb_pkg.sv $(filter-out tb/kvg_tb_pkg.sv tb/kvg_tb.sv,$(sort $(wildcard tb/*.sv))) tb/kvg_tb.sv
BENCH_RUNS = $(shell $(PYTHON) -c "import json; print(' '.join(p.replace(' ', '@') for p in json.load(open('design.json'))['bench']['plusargs']))")

.PHONY: test model-test vectors sim lint model signoff-bench signoff ci-flow checks help

help:
	@echo "make test           what CI runs: model tests, bench, sign-off bench checks, flow to global placement, early checks"
	@echo "make sim            Verilator build and every bench run, with the project's SRAM models"
	@echo "make vectors        regenerate tests/cases from the reference model"
	@echo "make model          Murphi models (rumur), outside CI"
	@echo "make checks         four-state start-up simulation and latency probe, each also on a bad input"
	@echo "make own-checks     Vt mix, utilization, clock tree, crossbar, scan shift, start-up and latency, each also on a bad input"
	@echo "make signoff        every stage from synthesis to GDS, the own checks and the whole sign-off run"
	@echo "make synth | floorplan | place | stitch | cts | grt | route | eco | fill | final | gds | early | check-physical | picture"

# REFERENCE MODEL
model-test:
	$(PYTHON) -m pytest -q model

vectors:
	$(PYTHON) tests/gen_vectors.py

# SIMULATION
$(SIM_BUILD)/Vkvg_tb: $(RTL_FILES) $(SIM_MODELS) $(TB_FILES)
	@mkdir -p $(SIM_BUILD)
	$(VERILATOR) --binary --timing -j 8 -Wno-fatal -Wno-lint -Wno-style --top-module kvg_tb \
	  -Mdir $(SIM_BUILD)/obj $(SIM_MODELS) $(RTL_FILES) $(TB_FILES) -o ../Vkvg_tb >$(SIM_BUILD)/build.log 2>&1 \
	  || (tail -40 $(SIM_BUILD)/build.log; exit 1)

sim: $(SIM_BUILD)/Vkvg_tb
	@status=0; for run in $(BENCH_RUNS); do \
	  args="$${run//@/ }"; \
	  $(SIM_BUILD)/Vkvg_tb $$args +period_ns=0.943 >$(SIM_BUILD)/run.log 2>&1; \
	  result=$$(grep -E '^BENCH (PASS|FAIL)' $(SIM_BUILD)/run.log | tail -1); \
	  figures=$$(grep '^FIGURE' $(SIM_BUILD)/run.log | tr '\n' ' '); \
	  echo "$$args: $${result:-no verdict} $$figures"; \
	  if [ "$$result" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $(SIM_BUILD)/run.log; then status=1; fi; \
	done; exit $$status

lint:
	$(VERILATOR) --lint-only -Wall -Wno-DECLFILENAME --top-module omsk_kvg $(SIM_MODELS) $(RTL_FILES)

# MODEL CHECKING
model:
	bash murphi/run.sh build/murphi

# SIGN-OFF
signoff-bench:
	signoff run signoff/omsk_kvg.toml --only lock,design,bench,coverage,mutants,goals

# Every stage to GDS, the project's own checks, the hand-off views and the whole sign-off run. Both parts
# always run, and the target fails when either fails. The sign-off run has a line of its
# own, so that make -n only prints it.
signoff: gds
	@mkdir -p $(REPORTS_DIR)
	-@$(MAKE) --no-print-directory -k own-checks handoff; echo $$? > $(REPORTS_DIR)/own_checks_status.txt
	signoff run signoff/omsk_kvg.toml; run=$$?; own=$$(cat $(REPORTS_DIR)/own_checks_status.txt); \
	  echo "own checks: status $$own, sign-off run: status $$run"; exit $$((own || run))

include flow/flow.mk
include scripts/checks.mk
OWN_CHECKS_SCAN = check-scan check-scan-fault
include scripts/scan.mk
include scripts/signoff.mk
include flow/handoff.mk

# OWN CHECKS
checks: check-startup check-startup-fault check-latency check-latency-fault check-handoff-fault

# CI
test: model-test sim checks signoff-bench ci-flow

# CI takes the flow through global placement, and judges that database.
ci-flow:
	$(MAKE) --no-print-directory early check-physical check-physical-fault EARLY_ODB=$(GLOBAL_ODB)
