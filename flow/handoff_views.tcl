# Hand-off timing view and abstract

# Run once for each corner, with CORNERS set to that corner alone. With several corners loaded, the fast
# view would get the slow clock-to-output and hide hold misses at the top.
source $::env(SCRIPTS_DIR)/load.tcl
set view_corner $::env(CORNERS)
set out $::env(HANDOFF_DIR)
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)

# Read the stand-alone functional constraints of this corner without the input driving cells, which the model
# would count into every arc. The flow's setting that frees scan_en is dropped, so that the views hold the scan
# ports as sign-off does.
unset -nocomplain ::env(SCAN_EN_FREE)
set sdc [open $out/views.sdc w]
foreach line [split [read [open $out/belay_ssd_func_$view_corner.sdc]] \n] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $sdc $line
  }
}
close $sdc
read_sdc $out/views.sdc
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# Write the model, with the source latency left to the top
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name belay_ssd_$view_corner -cell_name belay_ssd $out/belay_ssd_$view_corner.lib
puts "Wrote $out/belay_ssd_$view_corner.lib"
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/belay_ssd.lef
  puts "Wrote $out/belay_ssd.lef"
}
