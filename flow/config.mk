# Belay-SSD flow settings

# Design
export PLATFORM = asap7
export DESIGN_NAME = belay_ssd
export DESIGN_NICKNAME = belay_ssd
BELAY_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))..)
export BELAY_FLOW = $(BELAY_ROOT)/flow
export VERILOG_FILES = $(addprefix $(BELAY_ROOT)/,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(BELAY_ROOT)/design.json))
export SDC_FILE = $(BELAY_FLOW)/belay_ssd_flow.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Constraints
# The hooks read the functional SDC again after the tree under a name of their own, since the flow drops
# SDC_FILE by then. SCAN_EN_FREE leaves scan_en free in the flow, so that hold is repaired on the shift paths.
export BELAY_SDC = $(BELAY_ROOT)/constraints/belay_ssd_func.sdc
export SCAN_EN_FREE = 1

# Corners
# Synthesis maps to the slow corner. The other stages time and repair the slow and the fast corner; the SRAM
# has a typical view only, which serves both.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(BELAY_FLOW)/rc.tcl

# Synthesis
# No adder map and no generic ABC pass, so that the liberty-aware mapping sets the adders' structure.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc -nordff
# The hook maps register arrays to flip-flops and splits every register into single flip-flops, named and
# kept, ahead of synthesis, so that the RTL check pairs each RTL register with a flip-flop of its name.
# -nordff stops the memory pass from moving a register into a read port, as it did with each group's z
# offset (into the lanes' z table) and with the decision unit's in_mode.
export SYNTH_CANONICALIZE_TCL = $(BELAY_FLOW)/synth_names.tcl
export ADDER_MAP_FILE =
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 904.2

# Floorplan
export CORE_UTILIZATION_PLAN = 53
# Layout growth measured in run signoff_01: 21,940 um2 of cells with taps at global route against
# 19,744 um2 synthesized and swapped to scan, 10.2%. With it the core comes out at the 53% outline.
export LAYOUT_GROWTH_PCT = 10
export CORE_MARGIN_UM = 1.08
# The outline adopted at RTL freeze (run signoff_02, 52.8%), held fixed so that the power grid and the
# supply feed points in the sign-off configuration stay in place when synthesis moves by a few cells
export CORE_OUTLINE_UM = 327.24 163.62
export PRE_FLOORPLAN_TCL = $(BELAY_FLOW)/floorplan.tcl
export FOOTPRINT_TCL = $(BELAY_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(BELAY_FLOW)/scan_swap.tcl
export BUS_BAND_UM = 20
export BUS_FENCE_DENSITY = 0.45

# Macros
export MACRO_PLACEMENT_TCL = $(BELAY_FLOW)/macros.tcl
export MACRO_HALO_UM = 2
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export SRAM_CHANNEL_UM = 12
export INGEST_STRIP_UM = 12
export NARROW_GAP_UM = 6

# Power grid
export PDN_TCL = $(BELAY_FLOW)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.60
# repair_design fixes slew and load 20% inside the Liberty limits at placement, after the tree and at global
# route. Nets repaired to just under the 0.32 ns limit came out above it once extracted in run signoff_02
# (167 pins at SS, worst 0.437 ns), most of them the long bus_out flop outputs and the scan_en fan-out.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(BELAY_FLOW)/scan_stitch.tcl
# Timing-driven global placement repairs the netlist at each of its two timing iterations, and keeps the
# repair below this overflow. Kept at the first one (overflow 0.63, cells still heaped near the centre), the
# buffering of scan_en into groups of 20 to 50 flops tied registers of distant units together, and the
# spreading then pulled lane 3 of group 1's metric_sum bits 14 to 29 out along 260 um (run build_02, on run
# build_01's placement, whose lane missed setup by 30.5 ps at sign-off). Only the second iteration's repair
# (overflow 0.19) is kept. Kept at neither, the placement's own repair_design buffered scan_en as a chain of
# 11 buffers, 850 ps long.
export GPL_KEEP_OVERFLOW = 0.3

# Clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(BELAY_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(BELAY_FLOW)/cts_post.tcl
# The tree takes the clock gates as ordinary sinks (-no_insertion_delay), not as macros on a tree of their
# own, and flow/clock_balance.tcl then evens out the subtrees below the gates.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
  -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
export HOLD_SLACK_MARGIN = 15
# Setup is repaired at the tree and at global route with 30 ps to spare. On run signoff_02's routed database
# the worst endpoints read 28 ps worse on the extraction than the flow had them at global route (+0.6 against
# -27.2 ps), from the routed length of high-fanout nets and the gated subtrees' arrivals.
export SETUP_SLACK_MARGIN = 30

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(BELAY_FLOW)/global_route_pre.tcl
# Detailed routing is bounded so that a run reaches its final database within a session: the first pass of
# run signoff_01 took 69 minutes on 12 threads. Violations left at the bound stay in the routed database,
# and sign-off's routing and drc items report them. Each antenna repair after it costs another pass.
export DETAILED_ROUTE_END_ITERATION = 24
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2
# The router's memory grows with the die area that one batch of its workers covers, not with its threads
# (run route_memory_01), so it runs on a pinned thread count of its own. flow/route_memory.tcl stops the flow
# ahead of it unless DETAILED_ROUTE_MEMORY_GB is free.
export PRE_DETAIL_ROUTE_TCL = $(BELAY_FLOW)/route_memory.tcl
export DETAILED_ROUTE_THREADS = 12
export DETAILED_ROUTE_MEMORY_GB = 40

# ECO
# Margins of the repair on the routed database, in ps, and of slew, in percent of the limit. The ECO works on
# the extraction, so a small slew margin is enough.
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 10
export ECO_SLEW_MARGIN = 5
# A clock sink may move 2 ps, a fifth of the hold margin, which covers coupling to rerouted neighbours
export ECO_ARRIVAL_TOLERANCE_PS = 2
# A register clock pin whose slew at either corner exceeds the specification's clock slew limit at TT gets a
# buffer of its own nearer to it (flow/eco.tcl)
export ECO_CLOCK_SLEW_PS = 60
export ECO_CLOCK_BUFFER = BUFx4_ASAP7_75t_L
# Detailed routing of the changed nets stops after this many passes, and starts only with this much memory
# available, in GB (release 1.1's route of 56 nets peaked at 17.4 GB on 8 threads)
export ECO_ROUTE_END_ITERATION = 10
export ECO_ROUTE_MEMORY_GB = 20

# Reports
export SKIP_REPORT_METRICS = 1

# Continuous integration
# The ci variant runs the same scripts with less effort, so that synthesis and placement finish in CI's time:
# LVT cells alone, the light ABC script, no setup repair at the floorplan, and placement driven by wire
# length alone. Its placement is held to the floorplan, scan and constraint checks; its timing is not judged.
ifeq ($(FLOW_VARIANT),ci)
export ASAP7_USE_VT = LVT
export ABC_AREA = 1
export SETUP_SLACK_MARGIN = -10000
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 0
# Without the timing and routability drive, the placer diverged at the stock step limit of 1.05 with the
# netlist that keeps every register (GPL-0307), so its steps are held smaller
export MAX_PLACE_STEP_COEF = 1.02
endif
