# Belay-SSD build and sign-off

SHELL := /bin/bash
PYTHON ?= /usr/bin/python3
BUILD ?= build
THREADS ?= 8
SIGNOFF_CONFIG := signoff/belay_ssd.toml

.PHONY: all model model-check cases-check sim-models bench isolation ci ci-function signoff-function signoff handoff clean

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

-include flow/flow.mk
-include scripts/checks.mk

# CI runs the light flow variant, judged for structure and constraints only, on 8 threads
# Each of the five steps stops make on a failure, so the last line counts them only when all passed.
ci: cases-check signoff-function
	$(MAKE) flow-ci NUM_CORES=8
	@echo "ci: 5 passed, 0 failed"

clean:
	rm -rf $(BUILD)/*
