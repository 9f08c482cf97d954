# Hold paths of a routed variant at one corner, for tracing where the hold margin goes
#
# Run with CORNERS set to one corner (make hold-paths), on the variant's 6_final.odb and 6_final.spef, in the
# functional mode as sign-off holds it. Prints the worst hold path into the SRAMs, from the SRAMs, at the clock
# gate enables and of all, the propagated clock arrival at every SRAM clock pin, and the worst hold paths with
# the clock expanded. It judges nothing; sign-off judges hold, with its own extraction.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef
set count $::env(HOLD_PATHS)
puts "hold_paths: variant $::env(FLOW_VARIANT), corner $::env(CORNERS), constraints $::env(HOLD_SDC)"

# Worst hold path of a class, as slack and endpoint
proc worst_hold {args} {
  set paths [find_timing_paths -path_delay min -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return "none timed"
  }
  set path [lindex $paths 0]
  return [format "%.2f ps at %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

# Endpoint classes
set sram_cells [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
set sram_clocks {}
foreach cell $sram_cells {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[string match */clk [get_full_name $pin]]} {
      lappend sram_clocks $pin
    }
  }
}
set gate_enables {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICGx*"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[string match */ENA [get_full_name $pin]]} {
      lappend gate_enables $pin
    }
  }
}
puts "hold_paths: [llength $sram_cells] SRAMs, [llength $gate_enables] clock gate enables"
# Paths from ports are left out: their hold depends on the parent's clock arrival, which this script does not
# model (the stand-alone constraints of the hand-off views carry it).
set registers [all_registers]
puts "hold_paths: worst hold into SRAM inputs: [worst_hold -from $registers -to $sram_cells]"
puts "hold_paths: worst hold from SRAM outputs: [worst_hold -from $sram_cells]"
puts "hold_paths: worst hold at clock gate enables: [worst_hold -from $registers -to $gate_enables]"
puts "hold_paths: worst hold between registers: [worst_hold -from $registers]"

# Clock arrival at each SRAM clock pin
foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $sram_clocks] {
  set rise [get_property $pin arrival_min_rise]
  puts [format "hold_paths: clock arrival %-40s %8.2f ps (early)" [get_full_name $pin] $rise]
}

# The worst paths in full
report_checks -path_delay min -from $registers -group_path_count $count -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 2
