# Belay-SSD build and sign-off

SHELL := /bin/bash
PYTHON ?= /usr/bin/python3
BUILD ?= build
THREADS ?= 8
SIGNOFF_CONFIG := signoff/belay_ssd.toml

.PHONY: all model model-check cases-check sim-models bench isolation ci ci-function signoff-function signoff handoff hold-paths clean \
  eco-design-check eco-rtl eco-synth

all: place

# Reference model and test cases
model-check:
	$(PYTHON) model/check_model.py

model: model-check
	$(PYTHON) model/make_cases.py

cases-check: model-check
	$(PYTHON) model/make_cases.py --out $(BUILD)/cases
	diff -r -x GENERATED tests/cases $(BUILD)/cases
	@echo "cases-check: committed cases equal the generator's output"

# Simulation models of kit cells and macros, made at run time
sim-models:
	bash scripts/sim_models.sh

# Testbench runs on the RTL
bench: sim-models
	bash scripts/run_bench.sh

isolation: sim-models
	$(PYTHON) scripts/check_isolation.py

# Function checks of signoff, as CI runs them
signoff-function:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/function

# Rebuild the layout to GDS, run signoff in full and the own checks, and write build/signoff/summary.txt
# SIGNOFF_RECORD=--record renews runs/signoff.csv from this run.
signoff:
	THREADS=$(THREADS) bash scripts/make_signoff.sh

# Write the hand-off views of the routed block to build/handoff
handoff:
	THREADS=$(THREADS) bash scripts/handoff.sh

# Trace the worst hold paths of a routed variant at one corner, into build/hold_paths/VARIANT_CORNER.log
# (for example make hold-paths FLOW_VARIANT=sram_gating HOLD_CORNER=fast). It judges nothing.
HOLD_CORNER ?= fast
HOLD_PATHS ?= 20
hold-paths:
	mkdir -p $(BUILD)/hold_paths
	$(MAKE) --no-print-directory -f flow/flow.mk flow-run FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=2 \
	  CORNERS=$(HOLD_CORNER) RUN_SCRIPT=$(CURDIR)/flow/hold_paths.tcl RUN_LOG_NAME_STEM=hold_paths_$(HOLD_CORNER) \
	  HOLD_SDC=$(CURDIR)/constraints/belay_ssd_func.sdc HOLD_PATHS=$(HOLD_PATHS) \
	  > $(BUILD)/hold_paths/$(FLOW_VARIANT)_$(HOLD_CORNER).log 2>&1
	grep '^hold_paths:' $(BUILD)/hold_paths/$(FLOW_VARIANT)_$(HOLD_CORNER).log

-include flow/flow.mk
-include scripts/checks.mk
-include eco/eco.mk

# Release 1.1 ECO sram_gating
ECO_DIR := build/eco/sram_gating
ECO_PATCH ?= eco/sram_gating.patch
ECO_SIGNOFF_CONFIG := signoff/belay_ssd_sram_gating.toml

# Compare the committed design description with its generator's output
eco-design-check:
	$(PYTHON) eco/sram_gating_design.py --out $(ECO_DIR)/sram_gating.json
	diff eco/sram_gating.json $(ECO_DIR)/sram_gating.json
	@echo "eco-design-check: eco/sram_gating.json equals the generator's output"

# Copy the RTL afresh and patch it
# Fuzz is off, so that a hunk whose context has moved in rtl/ fails here instead of landing on the wrong lines.
eco-rtl: eco-design-check
	rm -rf $(ECO_DIR)/rtl
	mkdir -p $(ECO_DIR)
	cp -r rtl $(ECO_DIR)/rtl
	cd $(ECO_DIR) && patch -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $(CURDIR)/$(ECO_PATCH)
	@echo "eco-rtl: $(ECO_PATCH) applied to $(ECO_DIR)/rtl"

# Synthesize the patched copy into the sram_gating variant, with the release's settings and command line
eco-synth: eco-rtl
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/eco/sram_gating.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=sram_gating \
	  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)' synth

# CI runs the light flow variant, judged for structure and constraints only, on 8 threads
# Each of the seven steps stops make on a failure, so the last line counts them only when all passed.
ci: cases-check signoff-function
	$(MAKE) flow-ci NUM_CORES=8
	$(MAKE) eco-rtl
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/sram_gating_ci
	@echo "ci: 7 passed, 0 failed"

clean:
	rm -rf $(BUILD)/*
