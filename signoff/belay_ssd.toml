# Belay-SSD sign-off configuration
include = "signoff/belay_ssd.limits.toml"
design = "design.json"
patience = 4

# The layout variant to judge: eco, the timing ECO stage's result that make signoff writes, or base for the
# flow's own routed result (-D variant=base)
[vars]
variant = "eco"

[files]
synth = "build/flow/results/asap7/belay_ssd/base/1_2_yosys.v"
odb = "build/flow/results/asap7/belay_ssd/$variant/6_final.odb"
gds = "build/flow/results/asap7/belay_ssd/$variant/6_final.gds"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/belay_ssd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/belay_ssd_shift.sdc"]

# Clock-domain crossings
# The configuration handshake of the interface ("Applying a configuration"): request and acknowledge pass
# through two-flop synchronizers, and the data on either side is held while the other side takes it.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_registers.acknowledge", "u_apb_registers.request"]
reason = "four-phase configuration handshake between clk and pclk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.u_sync.stage1_q"]
reason = "asynchronous core reset pin into its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.u_sync.stage1_q"]
reason = "asynchronous APB reset pin into its two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_registers.status_hold"]
to = ["u_apb_registers.status_capture"]
reason = "status snapshot, loaded only when the core's request rises and held until its next request, which rises after the acknowledge falls or, after a core reset, once the acknowledge has stayed low for 63 cycles; pclk captures it once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_apb_registers.hold_threshold", "u_apb_registers.hold_shift", "u_apb_registers.hold_segment"]
to = ["u_apb_registers.cfg_threshold", "u_apb_registers.cfg_shift", "u_apb_registers.cfg_segment"]
reason = "holding copy of the shadow, frozen before the acknowledge rises and not again until the request has fallen and risen; clk takes it once the synchronized acknowledge is seen"

# Ports that the design leaves constant or unread
[[allow]]
what = "constant_output"
names = ["prdata[25]", "prdata[27]", "prdata[29]", "prdata[31]"]
reason = "no register sets these bits: they are 0 in ID (0x55D0_0100) and unused bits of the other registers read as 0"

[[allow]]
what = "constant_output"
names = ["result_data[40]"]
reason = "bit 40 belongs to no field of any result word type, and bits not listed for a type are 0"

[[allow]]
what = "unread_input"
names = ["pprot"]
reason = "the interface ignores APB protection"

[[allow]]
what = "unread_input"
names = ["pstrb[2]", "pstrb[3]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "the read-write registers hold bits 15:0 at most, so bytes 2 and 3 of a write are ignored"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after global placement"

[power]
workload = "test=workload"
# Activity is averaged over the workload's busy window, from the configuration write to the last result
# word, which the bench prints as FIGURE lines; the own power check uses the same window.
from_ns = "window_start_ns"
to_ns = "window_end_ns"
# The specification takes 3 mW for each SRAM in the static IR drop. Gated, an SRAM draws less than that in
# the workload, so 3 mW is added to each SRAM's own power: the drop is judged with every SRAM at 3 mW or
# more, and power_mw holds the 27 mW added.
macro_mw.fakeram_256x64 = 3.0
# Flip-chip bumps at 50 um in a checkerboard, each with a 16 um pad that feeds every M9 strap of its net
# under it. Written by flow/bump_sources.tcl from the floorplan database of the adopted outline.
sources.VDD = [["M9", 22.080, 26.490], ["M9", 22.080, 29.690], ["M9", 22.080, 32.890], ["M9", 22.080, 36.090], ["M9", 22.080, 39.290], ["M9", 14.080, 26.490], ["M9", 14.080, 29.690], ["M9", 14.080, 32.890], ["M9", 14.080, 36.090], ["M9", 14.080, 39.290], ["M9", 22.080, 126.490], ["M9", 22.080, 129.690], ["M9", 22.080, 132.890], ["M9", 22.080, 136.090], ["M9", 22.080, 139.290], ["M9", 14.080, 126.490], ["M9", 14.080, 129.690], ["M9", 14.080, 132.890], ["M9", 14.080, 136.090], ["M9", 14.080, 139.290], ["M9", 70.080, 76.490], ["M9", 70.080, 79.690], ["M9", 70.080, 82.890], ["M9", 70.080, 86.090], ["M9", 70.080, 89.290], ["M9", 62.080, 76.490], ["M9", 62.080, 79.690], ["M9", 62.080, 82.890], ["M9", 62.080, 86.090], ["M9", 62.080, 89.290], ["M9", 118.080, 26.490], ["M9", 118.080, 29.690], ["M9", 118.080, 32.890], ["M9", 118.080, 36.090], ["M9", 118.080, 39.290], ["M9", 110.080, 26.490], ["M9", 110.080, 29.690], ["M9", 110.080, 32.890], ["M9", 110.080, 36.090], ["M9", 110.080, 39.290], ["M9", 118.080, 126.490], ["M9", 118.080, 129.690], ["M9", 118.080, 132.890], ["M9", 118.080, 136.090], ["M9", 118.080, 139.290], ["M9", 110.080, 126.490], ["M9", 110.080, 129.690], ["M9", 110.080, 132.890], ["M9", 110.080, 136.090], ["M9", 110.080, 139.290], ["M9", 166.080, 76.490], ["M9", 166.080, 79.690], ["M9", 166.080, 82.890], ["M9", 166.080, 86.090], ["M9", 166.080, 89.290], ["M9", 158.080, 76.490], ["M9", 158.080, 79.690], ["M9", 158.080, 82.890], ["M9", 158.080, 86.090], ["M9", 158.080, 89.290], ["M9", 222.080, 26.490], ["M9", 222.080, 29.690], ["M9", 222.080, 32.890], ["M9", 222.080, 36.090], ["M9", 222.080, 39.290], ["M9", 214.080, 26.490], ["M9", 214.080, 29.690], ["M9", 214.080, 32.890], ["M9", 214.080, 36.090], ["M9", 214.080, 39.290], ["M9", 222.080, 126.490], ["M9", 222.080, 129.690], ["M9", 222.080, 132.890], ["M9", 222.080, 136.090], ["M9", 222.080, 139.290], ["M9", 214.080, 126.490], ["M9", 214.080, 129.690], ["M9", 214.080, 132.890], ["M9", 214.080, 136.090], ["M9", 214.080, 139.290], ["M9", 270.080, 76.490], ["M9", 270.080, 79.690], ["M9", 270.080, 82.890], ["M9", 270.080, 86.090], ["M9", 270.080, 89.290], ["M9", 262.080, 76.490], ["M9", 262.080, 79.690], ["M9", 262.080, 82.890], ["M9", 262.080, 86.090], ["M9", 262.080, 89.290], ["M9", 318.080, 26.490], ["M9", 318.080, 29.690], ["M9", 318.080, 32.890], ["M9", 318.080, 36.090], ["M9", 318.080, 39.290], ["M9", 310.080, 26.490], ["M9", 310.080, 29.690], ["M9", 310.080, 32.890], ["M9", 310.080, 36.090], ["M9", 310.080, 39.290], ["M9", 318.080, 126.490], ["M9", 318.080, 129.690], ["M9", 318.080, 132.890], ["M9", 318.080, 136.090], ["M9", 318.080, 139.290], ["M9", 310.080, 126.490], ["M9", 310.080, 129.690], ["M9", 310.080, 132.890], ["M9", 310.080, 136.090], ["M9", 310.080, 139.290]]
sources.VSS = [["M9", 18.080, 76.490], ["M9", 18.080, 79.690], ["M9", 18.080, 82.890], ["M9", 18.080, 86.090], ["M9", 18.080, 89.290], ["M9", 10.080, 76.490], ["M9", 10.080, 79.690], ["M9", 10.080, 82.890], ["M9", 10.080, 86.090], ["M9", 10.080, 89.290], ["M9", 66.080, 26.490], ["M9", 66.080, 29.690], ["M9", 66.080, 32.890], ["M9", 66.080, 36.090], ["M9", 66.080, 39.290], ["M9", 58.080, 26.490], ["M9", 58.080, 29.690], ["M9", 58.080, 32.890], ["M9", 58.080, 36.090], ["M9", 58.080, 39.290], ["M9", 66.080, 126.490], ["M9", 66.080, 129.690], ["M9", 66.080, 132.890], ["M9", 66.080, 136.090], ["M9", 66.080, 139.290], ["M9", 58.080, 126.490], ["M9", 58.080, 129.690], ["M9", 58.080, 132.890], ["M9", 58.080, 136.090], ["M9", 58.080, 139.290], ["M9", 122.080, 76.490], ["M9", 122.080, 79.690], ["M9", 122.080, 82.890], ["M9", 122.080, 86.090], ["M9", 122.080, 89.290], ["M9", 114.080, 76.490], ["M9", 114.080, 79.690], ["M9", 114.080, 82.890], ["M9", 114.080, 86.090], ["M9", 114.080, 89.290], ["M9", 170.080, 26.490], ["M9", 170.080, 29.690], ["M9", 170.080, 32.890], ["M9", 170.080, 36.090], ["M9", 170.080, 39.290], ["M9", 162.080, 26.490], ["M9", 162.080, 29.690], ["M9", 162.080, 32.890], ["M9", 162.080, 36.090], ["M9", 162.080, 39.290], ["M9", 170.080, 126.490], ["M9", 170.080, 129.690], ["M9", 170.080, 132.890], ["M9", 170.080, 136.090], ["M9", 170.080, 139.290], ["M9", 162.080, 126.490], ["M9", 162.080, 129.690], ["M9", 162.080, 132.890], ["M9", 162.080, 136.090], ["M9", 162.080, 139.290], ["M9", 218.080, 76.490], ["M9", 218.080, 79.690], ["M9", 218.080, 82.890], ["M9", 218.080, 86.090], ["M9", 218.080, 89.290], ["M9", 210.080, 76.490], ["M9", 210.080, 79.690], ["M9", 210.080, 82.890], ["M9", 210.080, 86.090], ["M9", 210.080, 89.290], ["M9", 266.080, 26.490], ["M9", 266.080, 29.690], ["M9", 266.080, 32.890], ["M9", 266.080, 36.090], ["M9", 266.080, 39.290], ["M9", 258.080, 26.490], ["M9", 258.080, 29.690], ["M9", 258.080, 32.890], ["M9", 258.080, 36.090], ["M9", 258.080, 39.290], ["M9", 266.080, 126.490], ["M9", 266.080, 129.690], ["M9", 266.080, 132.890], ["M9", 266.080, 136.090], ["M9", 266.080, 139.290], ["M9", 258.080, 126.490], ["M9", 258.080, 129.690], ["M9", 258.080, 132.890], ["M9", 258.080, 136.090], ["M9", 258.080, 139.290], ["M9", 322.080, 76.490], ["M9", 322.080, 79.690], ["M9", 322.080, 82.890], ["M9", 322.080, 86.090], ["M9", 322.080, 89.290], ["M9", 314.080, 76.490], ["M9", 314.080, 79.690], ["M9", 314.080, 82.890], ["M9", 314.080, 86.090], ["M9", 314.080, 89.290]]

# Full-load power within 2% of release 1.1's 78.02 mW (run release_04), without the 27 mW that the IR drop
# judgement adds to the SRAMs
[[goal]]
figure = "full_load_power_mw"
value = "power_mw - 27.0"
max = 79.6

# Hand-off views: each committed text view equals the one that make handoff just built
[[rebuilt]]
committed = "views/belay_ssd.lef"
built = "build/handoff/belay_ssd.lef"

[[rebuilt]]
committed = "views/belay_ssd_*.lib"
built = "build/handoff/belay_ssd_*.lib"

[[rebuilt]]
committed = "views/belay_ssd_*.sdc"
built = "build/handoff/belay_ssd_*.sdc"

# Faults of the own checks that make signoff runs, each planted in a copy of the project and its build
[[fault]]
name = "turned_sram"
build = "openroad -no_init -exit signoff/faults/turned_sram.tcl"
needs = ["build/flow/results/asap7/belay_ssd/base/6_final.odb"]
command = "make -f flow/flow.mk floorplan-check FLOW_PLACED=build/flow/results/asap7/belay_ssd/base/6_final.odb"
says = "not R0 or MY: u_tone_banks.u_bank0.u_macro R180"

[[fault]]
patch = "signoff/faults/lost_turn_reset.patch"
command = "make check-xprop"
says = "XPROP FAIL"

[[fault]]
name = "bypassed_clock_gates"
build = "openroad -no_init -exit signoff/faults/bypassed_clock_gates.tcl"
needs = ["build/flow/results/asap7/belay_ssd/base/6_final.odb"]
command = "make check-gating GATING_DESIGN=build/flow/results/asap7/belay_ssd/base/6_final.odb"
says = "FAIL  gating"

[[fault]]
name = "slvt_swap"
build = "openroad -no_init -exit signoff/faults/slvt_swap.tcl"
needs = ["build/flow/results/asap7/belay_ssd/base/6_final.odb"]
command = "make check-vt VT_DESIGN=build/flow/results/asap7/belay_ssd/base/6_final.odb"
says = "FAIL  vt"

[[fault]]
patch = "signoff/faults/isolation_removed.patch"
command = "make isolation"
says = "datapath toggles while disabled"

[[fault]]
name = "cut_scan_chain"
build = "openroad -no_init -exit signoff/faults/cut_scan_chain.tcl"
needs = ["build/flow/results/asap7/belay_ssd/base/6_final.odb", "build/flow/results/asap7/belay_ssd/base/scan_chains.txt"]
command = "make check-scan SCAN_DESIGN=build/flow/results/asap7/belay_ssd/base/6_final.odb CHECK_THREADS=4"
says = "SCAN FAIL"
release = true

[[fault]]
patch = "signoff/faults/busy_idle_run.patch"
needs = ["build/flow/results/asap7/belay_ssd/base/6_final.odb", "build/flow/results/asap7/belay_ssd/base/6_final.spef"]
command = "make check-power CHECK_THREADS=4"
says = "of full load, above 15%"
release = true

[[fault]]
name = "ungated_srams"
build = "openroad -no_init -exit signoff/faults/ungated_srams.tcl"
needs = ["build/flow/results/asap7/belay_ssd/base/6_final.odb", "build/flow/results/asap7/belay_ssd/base/6_final.spef"]
command = "make check-power CHECK_THREADS=4"
says = "in total, above 10 mW"
release = true

[[fault]]
name = "ungated_srams_full_load"
build = "openroad -no_init -exit signoff/faults/ungated_srams.tcl"
needs = ["build/flow/results/asap7/belay_ssd/base/6_final.odb", "build/flow/results/asap7/belay_ssd/base/6_final.spef"]
command = "make check-power CHECK_THREADS=4"
says = "full load draws"
release = true

# Faults of the timing ECO stage's own checks, each planted in a copy of flow/eco.tcl and run through the edit
# and its checks without routing
[[fault]]
patch = "signoff/faults/eco_lost_wire.patch"
needs = ["build/flow/results/asap7/belay_ssd/base/6_final.odb", "build/flow/results/asap7/belay_ssd/base/6_final.spef"]
command = "make -f flow/flow.mk eco-check NUM_CORES=4"
says = "eco: wiring check failed"
release = true

[[fault]]
patch = "signoff/faults/eco_moved_cell.patch"
needs = ["build/flow/results/asap7/belay_ssd/base/6_final.odb", "build/flow/results/asap7/belay_ssd/base/6_final.spef"]
command = "make -f flow/flow.mk eco-check NUM_CORES=4"
says = "eco: moved-cell check failed"
release = true

[[fault]]
patch = "signoff/faults/eco_arrival.patch"
needs = ["build/flow/results/asap7/belay_ssd/base/6_final.odb", "build/flow/results/asap7/belay_ssd/base/6_final.spef"]
command = "make -f flow/flow.mk eco-check NUM_CORES=4"
says = "eco: clock arrival check failed"
release = true
