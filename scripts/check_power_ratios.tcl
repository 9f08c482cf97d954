# Standard-cell power of one workload

source [file join [file dirname [info script]] read_design.tcl]
foreach name {POWER_ACTIVITY POWER_SDC POWER_JSON POWER_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  input  $name is not set"
    exit 1
  }
}
foreach name {POWER_ACTIVITY POWER_SDC} {
  if {![file exists $::env($name)]} {
    puts "FAIL  input  $::env($name) not found"
    exit 1
  }
}

# Read the typical corner, which is the one power is judged at
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
puts "Corner: typical, TT 0.70 V 25 C, cells and SRAM"
suppress_message STA 1212
foreach flavour {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set files [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib*]
    if {[llength $files] != 1} {
      puts "FAIL  input  no single typical $group $flavour Liberty in $lib_dir"
      exit 1
    }
    read_liberty [lindex $files 0]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
set block [read_design [design_path]]

# Count the SRAMs
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
  }
}
puts "Macros: $macros"

# Read the functional constraints
read_sdc $::env(POWER_SDC)

# Take extracted parasitics, else estimate them from placement
# An unplaced netlist has no wires to estimate, so its wires count as zero load.
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  set parasitics "extracted, [file tail $::env(POWER_SPEF)]"
} elseif {$unplaced == 0} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
} else {
  set parasitics "none, wires count as zero load"
}
puts "Parasitics: $parasitics"

# Annotate the activity of the workload
set scope power_replay_tb/dut
if {[info exists ::env(POWER_SCOPE)]} {
  set scope $::env(POWER_SCOPE)
}
if {[string match *.saif $::env(POWER_ACTIVITY)]} {
  read_saif -scope $scope $::env(POWER_ACTIVITY)
} else {
  read_vcd -scope $scope $::env(POWER_ACTIVITY)
}
report_activity_annotation

# Report the power, and write it for the ratios
set report [open $::env(POWER_REPORT) w]
puts $report "Design [file tail [design_path]], activity [file tail $::env(POWER_ACTIVITY)], parasitics $parasitics"
close $report
report_activity_annotation >> $::env(POWER_REPORT)
report_power -digits 6 >> $::env(POWER_REPORT)
report_power -digits 6 -format json > $::env(POWER_JSON)
