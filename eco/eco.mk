# SRAM clock gating ECO on release 1.0's routed database

SRAM_GATING_SOURCE = $(CURDIR)/build/flow/results/asap7/belay_ssd/eco
SRAM_GATING_RESULTS = build/flow/results/asap7/belay_ssd/sram_gating
SRAM_GATING_THREADS ?= 8
SRAM_GATING_TIME_LIMIT ?= 90m
SRAM_GATING_LOG ?= 5_5_sram_gating
SRAM_GATING_VARIANT ?= sram_gating

# An SRAM clock may come 3 ps later than in release 1.0 and 40 ps earlier, at either corner
SRAM_GATING_ARGS = FLOW_VARIANT=$(SRAM_GATING_VARIANT) ECO_SOURCE_DIR=$(SRAM_GATING_SOURCE) \
  NUM_CORES=$(SRAM_GATING_THREADS) ECO_ARRIVAL_LATE_PS=3 ECO_ARRIVAL_EARLY_PS=40

.PHONY: sram-gating sram-gating-check sram-gating-trial

# Insert the gates, route their nets and write the final database, report and GDS of the variant
sram-gating:
	rm -f $(addprefix $(SRAM_GATING_RESULTS)/,5_5_sram_gating_edit.def 5_5_sram_gating_changed.txt \
	  5_5_sram_gating_patches.txt 6_1_fill.odb \
	  6_1_fill.sdc 5_route.sdc 6_final.odb 6_final.gds 6_final.spef 6_final.v 6_final.sdc)
	timeout $(SRAM_GATING_TIME_LIMIT) $(MAKE) -f flow/flow.mk $(SRAM_GATING_ARGS) flow-run \
	  RUN_SCRIPT=$(CURDIR)/eco/sram_gating.tcl RUN_LOG_NAME_STEM=$(SRAM_GATING_LOG)
	python3 eco/def_patches.py $(SRAM_GATING_RESULTS)/5_5_sram_gating_edit.def \
	  $(SRAM_GATING_RESULTS)/5_5_sram_gating_patches.txt
	timeout $(SRAM_GATING_TIME_LIMIT) $(MAKE) -f flow/flow.mk $(SRAM_GATING_ARGS) flow-run \
	  RUN_SCRIPT=$(CURDIR)/eco/sram_gating_route.tcl RUN_LOG_NAME_STEM=$(SRAM_GATING_LOG)_route
	cp $(SRAM_GATING_RESULTS)/6_1_fill.sdc $(SRAM_GATING_RESULTS)/5_route.sdc
	$(MAKE) -f flow/flow.mk FLOW_VARIANT=sram_gating NUM_CORES=$(SRAM_GATING_THREADS) \
	  flow-do-6_final.sdc flow-do-6_report flow-do-gds

# Insert the gates and run the script's checks of polarity, arrival and wiring, without routing
sram-gating-check:
	timeout 30m $(MAKE) -f flow/flow.mk $(SRAM_GATING_ARGS) FLOW_VARIANT=sram_gating_check ECO_CHECK_ONLY=1 \
	  flow-run RUN_SCRIPT=$(CURDIR)/eco/sram_gating.tcl RUN_LOG_NAME_STEM=sram_gating_check

# Gate one SRAM and route its nets, to measure the route's memory before the whole ECO runs
SRAM_GATING_TRIAL_SRAM ?= u_tone_banks.u_bank1.u_macro
SRAM_GATING_TRIAL_THREADS ?= 4
sram-gating-trial:
	timeout 60m $(MAKE) -f flow/flow.mk $(SRAM_GATING_ARGS) FLOW_VARIANT=sram_gating_trial \
	  NUM_CORES=$(SRAM_GATING_TRIAL_THREADS) ECO_TRIAL_SRAM=$(SRAM_GATING_TRIAL_SRAM) \
	  flow-run RUN_SCRIPT=$(CURDIR)/eco/sram_gating.tcl RUN_LOG_NAME_STEM=sram_gating_trial
	python3 eco/def_patches.py build/flow/results/asap7/belay_ssd/sram_gating_trial/5_5_sram_gating_edit.def \
	  build/flow/results/asap7/belay_ssd/sram_gating_trial/5_5_sram_gating_patches.txt
	timeout 60m $(MAKE) -f flow/flow.mk $(SRAM_GATING_ARGS) FLOW_VARIANT=sram_gating_trial \
	  NUM_CORES=$(SRAM_GATING_TRIAL_THREADS) flow-run RUN_SCRIPT=$(CURDIR)/eco/sram_gating_route.tcl \
	  RUN_LOG_NAME_STEM=sram_gating_trial_route
