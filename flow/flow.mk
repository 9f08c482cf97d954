# Layout flow targets (OpenROAD-flow-scripts, ASAP7)

FLOW_HOME ?= /opt/orfs/flow
FLOW_VARIANT ?= base
FLOW_WORK ?= $(CURDIR)/build/flow
NUM_CORES ?= 4
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/belay_ssd/$(FLOW_VARIANT)
FLOW_PLACED = $(FLOW_RESULTS)/3_3_place_gp.odb

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: synth floorplan place place-session flow-ci place-report floorplan-check early flow-picture \
  restart-floorplan restart-place eco eco-check

# Synthesize, floorplan and place
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) 3_3_place_gp

# Run floorplan to global placement in one session, which saves reading the libraries at every step
place-session:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_session.tcl RUN_LOG_NAME_STEM=2_3_place_session

# Run what CI needs, with the ci variant's lighter settings
flow-ci:
	$(MAKE) -f flow/flow.mk FLOW_VARIANT=ci synth place-session floorplan-check early

# Hold the placed design to the floorplan and scan targets
floorplan-check:
	CHECK_ODB=$(FLOW_PLACED) CHECK_CONFIG=flow/config.mk \
	  openroad -no_init -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl

# Report size and timing of the placed design, or of a later placement stage given as REPORT_ODB
REPORT_ODB ?= 3_3_place_gp.odb
place-report:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_placed.tcl RUN_LOG_NAME_STEM=$(basename $(REPORT_ODB))_report \
	  REPORT_ODB=$(REPORT_ODB)

# Judge constraints and taps on the placed database
early:
	signoff run signoff/belay_ssd.toml --early $(FLOW_PLACED)

# Draw the placed design, then shrink the drawing to a small picture
FLOW_PICTURE = $(CURDIR)/build/flow_pictures/placed_$(FLOW_VARIANT)
flow-picture:
	mkdir -p build/flow_pictures
	PICTURE_ODB=$(FLOW_PLACED) PICTURE_PNG=$(FLOW_PICTURE)_full.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads $(NUM_CORES) flow/picture.tcl
	convert $(FLOW_PICTURE)_full.png -resize 1200x -colors 32 PNG8:$(FLOW_PICTURE).png

# Rerun a stage and the ones after it up to placement
restart-floorplan:
	$(ORFS) clean_floorplan clean_place
	$(ORFS) 3_3_place_gp

restart-place:
	$(ORFS) clean_place
	$(ORFS) 3_3_place_gp

# Repair the last timing misses on the routed base run, on its extraction, into the eco variant, and give
# that variant the flow's final report and GDS. The edit session writes the edit as a database, the route session
# routes the changed nets around the held wiring and times the result again. Each session is stopped once
# ECO_TIME_LIMIT has passed, and the results of an earlier round are removed first, so that a failed round
# leaves no database behind.
ECO_SOURCE_DIR ?= $(FLOW_WORK)/results/asap7/belay_ssd/base
ECO_VARIANT ?= eco
ECO_RESULTS = $(FLOW_WORK)/results/asap7/belay_ssd/$(ECO_VARIANT)
ECO_TIME_LIMIT ?= 90m
ECO_ARGS = FLOW_VARIANT=$(ECO_VARIANT) ECO_SOURCE_DIR=$(ECO_SOURCE_DIR)
eco:
	rm -rf $(ECO_RESULTS)
	timeout $(ECO_TIME_LIMIT) $(MAKE) -f flow/flow.mk $(ECO_ARGS) flow-run \
	  RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	python3 flow/def_patches.py $(ECO_RESULTS)/5_4_eco_edit.def $(ECO_RESULTS)/5_4_eco_patches.txt
	timeout $(ECO_TIME_LIMIT) $(MAKE) -f flow/flow.mk $(ECO_ARGS) flow-run \
	  RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_route
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/5_route.sdc
	$(MAKE) -f flow/flow.mk FLOW_VARIANT=$(ECO_VARIANT) flow-do-6_final.sdc flow-do-6_report flow-do-gds

# Run the edit and its checks of placement, clock network, wiring and clock arrival, without routing
eco-check:
	rm -rf $(FLOW_WORK)/results/asap7/belay_ssd/eco_check
	timeout 40m $(MAKE) -f flow/flow.mk ECO_SOURCE_DIR=$(ECO_SOURCE_DIR) FLOW_VARIANT=eco_check ECO_CHECK_ONLY=1 \
	  flow-run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_check

# Pass any other target to the flow, for example flow-cts, flow-route, flow-finish or flow-clean_cts
flow-%:
	$(ORFS) $*
