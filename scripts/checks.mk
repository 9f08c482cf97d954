# Own checks of the targets that signoff does not measure

CHECK_RESULTS ?= $(or $(FLOW_RESULTS),build/flow/results/asap7/belay_ssd/base)
CHECK_THREADS ?= 4
CHECK_OPENROAD = openroad -no_init -exit -threads $(CHECK_THREADS)

# Designs judged, by default the flow's own results
GATING_DESIGN ?= $(CHECK_RESULTS)/1_2_yosys.v
VT_DESIGN ?= $(CHECK_RESULTS)/6_final.odb
POWER_DESIGN ?= $(CHECK_RESULTS)/6_final.odb
POWER_SPEF ?= $(wildcard $(CHECK_RESULTS)/6_final.spef)
SCAN_DESIGN ?= $(firstword $(wildcard $(CHECK_RESULTS)/6_final.odb) $(CHECK_RESULTS)/3_3_place_gp.odb)
SCAN_CHAINS ?= $(CHECK_RESULTS)/scan_chains.txt

.PHONY: check-own check-xprop check-gating check-vt check-power check-scan

check-own: check-xprop check-gating check-vt check-power check-scan
	@echo "check-own: every own check passed"

# Four-state run of the RTL through reset
check-xprop:
	bash scripts/check_xprop.sh

# Share of flip-flops behind clock gates
check-gating:
	CHECK_DESIGN=$(GATING_DESIGN) $(CHECK_OPENROAD) scripts/check_gating.tcl

# Share of SLVT cells
check-vt:
	CHECK_DESIGN=$(VT_DESIGN) $(CHECK_OPENROAD) scripts/check_vt.tcl

# Idle and one-antenna power against full load
# POWER_TRIAL_LIMIT_PCT=1 tightens both limits to 1%, for a trial run that must fail.
check-power:
	CHECK_THREADS=$(CHECK_THREADS) bash scripts/check_power_ratios.sh $(POWER_DESIGN) $(POWER_SPEF)

# Scan shift through every chain of the stitched design
check-scan:
	CHECK_THREADS=$(CHECK_THREADS) bash scripts/check_scan.sh $(SCAN_DESIGN) $(SCAN_CHAINS)
