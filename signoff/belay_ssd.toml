# Belay-SSD sign-off configuration
include = "signoff/belay_ssd.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/belay_ssd/base/1_2_yosys.v"
odb = "build/flow/results/asap7/belay_ssd/base/6_final.odb"
gds = "build/flow/results/asap7/belay_ssd/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/belay_ssd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/belay_ssd_shift.sdc"]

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

# The 2:1 outline at 53% utilization, from run signoff_01: 21,940 um2 of cells with taps and
# 6,320 um2 of macros give a core of 53,321 um2 (326.56 um by 163.28 um) and, with the 1.08 um
# margins, a die of 54,384 um2. The bound leaves 0.6% for rounding to whole rows and sites.
[[goal]]
figure = "die_area_um2"
max = 54700.0
