# Belay-SSD sign-off configuration
include = "signoff/belay_ssd.limits.toml"
design = "design.json"
patience = 4

# The layout variant to judge: base, or eco for the ECO stage's result (-D variant=eco)
[vars]
variant = "base"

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
reason = "status snapshot, held from the core's request until the acknowledge; pclk captures it once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_apb_registers.hold_threshold", "u_apb_registers.hold_shift", "u_apb_registers.hold_segment"]
to = ["u_apb_registers.cfg_threshold", "u_apb_registers.cfg_shift", "u_apb_registers.cfg_segment"]
reason = "holding copy of the shadow, frozen before the acknowledge rises; clk takes it once the synchronized acknowledge is seen"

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
# Bumps at about 55 um on each rail, in a checkerboard over the block, each landing on its nearest M9 strap
# Written by flow/bump_sources.tcl from the floorplan database of the 53% outline (commit a84ef47).
sources.VDD = [["M9", 27.480, 27.630], ["M9", 27.480, 138.150], ["M9", 85.080, 82.890], ["M9", 142.680, 27.630], ["M9", 142.680, 138.150], ["M9", 200.280, 82.890], ["M9", 238.680, 27.630], ["M9", 238.680, 138.150], ["M9", 296.280, 82.890]]
sources.VSS = [["M9", 24.280, 82.890], ["M9", 81.880, 27.630], ["M9", 81.880, 138.150], ["M9", 139.480, 82.890], ["M9", 197.080, 27.630], ["M9", 197.080, 138.150], ["M9", 254.680, 82.890], ["M9", 293.080, 27.630], ["M9", 293.080, 138.150]]
