# SRAM clock gating flow settings

include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

# Design
# Read the patched copy of the RTL that make eco-rtl writes, in the order of the ECO's design description
export VERILOG_FILES = $(addprefix $(BELAY_ROOT)/,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(BELAY_ROOT)/eco/sram_gating.json))
