# Timing ECO on the routed database

# Read the routed base run and its extraction at each corner
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set source_dir $::env(ECO_SOURCE_DIR)
log_cmd read_db $source_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(BELAY_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner $source_dir/6_final.spef
}
set block [ord::get_db_block]

# Report slack at each corner, and the peak memory so far
proc report_eco {stage} {
  foreach corner $::env(CORNERS) {
    puts [format "eco: %s %s setup WNS %.1f TNS %.1f hold WNS %.1f TNS %.1f" $stage $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
  puts "eco: $stage [string trim [exec grep VmHWM /proc/[pid]/status]]"
}

# Snapshot every signal net's pins and their cells' places
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
      lappend terms "port [$bterm getName]"
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

report_eco before

# Take the fill out and note each cell's master
remove_fillers
set before [net_pins $block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Give global routing the flow's layers and capacity adjustments, which the database keeps as well, and
# follow the edits from here on. A new session counts the wires already drawn as used capacity.
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
log_cmd global_route -start_incremental

# Repair slew, setup and hold on the extracted parasitics
log_cmd repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
log_cmd repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_passes 20 -verbose
log_cmd repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# Legalize the new and resized cells only, around the others held in place
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
report_eco repaired

# Count the nets whose pins changed or moved
set after [net_pins $block]
set changed {}
dict for {name terms} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $terms} {
    lappend changed $name
  }
}
puts "eco: [llength $changed] nets changed"

# Keep the routed wiring as it is when the repair changed no net
if {![llength $changed]} {
  puts "eco: nothing to route again"
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  exit
}

# Route the changed nets globally. The router clears their wires itself, which frees their capacity, so
# they must not be cleared before. With -allow_congestion it leaves any overflow to the detailed router:
# without it, an overflow makes it rip up every net whose wires cross an overflowing gcell and route them
# again, for up to 30 rounds on one thread.
log_cmd global_route -end_incremental -allow_congestion -verbose

# Clear any changed net that kept its wire, so that the detailed router draws it again
set cleared 0
foreach name $changed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
set open 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    incr open
  }
}
puts "eco: $cleared changed nets cleared after global routing, $open nets to route"
report_eco global_routed

# Make every other net special for the detailed router, with its wiring copied as fixed special wiring. The
# router then routes the changed nets only and skips the other nets in pin access; it ignores the regular
# wiring of a special net and leaves it in place. Left as ordinary routed nets, the unchanged nets took 12
# minutes of pin access, and the first pass stopped on a pin of an unchanged net without an access point
# (DRT-1231). Their guides are dropped, since the router looks up every guided net among its regular nets.
set held {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set path_iterator [odb::dbWirePathItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $path_iterator begin [$net getWire]
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[odb::dbShape_isVia $shape]} {
        set point [odb::dbWirePathShape_point_get $path_shape]
        set via [odb::dbShape_getTechVia $shape]
        if {$via eq "NULL"} {
          set via [odb::dbShape_getVia $shape]
        }
        odb::dbSBox_create $swire $via [odb::Point_getX $point] [odb::Point_getY $point] COREWIRE
      } else {
        set box [odb::dbShape_getBox $shape]
        set x1 [odb::Rect_xMin $box]
        set y1 [odb::Rect_yMin $box]
        set x2 [odb::Rect_xMax $box]
        set y2 [odb::Rect_yMax $box]
        set direction [expr {$x2 - $x1 >= $y2 - $y1 ? $::odb::dbSBox_HORIZONTAL : $::odb::dbSBox_VERTICAL}]
        odb::dbSBox_create $swire [odb::dbShape_getTechLayer $shape] $x1 $y1 $x2 $y2 COREWIRE $direction
      }
    }
  }
  $net setSpecial
  $net clearGuides
  lappend held $net
}
puts "eco: [llength $held] nets held"

# Stop unless the machine has the memory that the router's first pass needs. That pass still visits every
# worker of the die: it passed 29 GB a fifth of the way through, and the base run's route peaked at 48 GB.
set available [lindex [regexp -all -inline {\S+} [lindex [split [exec free -g] \n] 1]] 6]
puts "eco: $available GB available for detailed routing"
if {[env_var_exists_and_non_empty ECO_ROUTE_MEMORY_GB] && $available < $::env(ECO_ROUTE_MEMORY_GB)} {
  error "eco: detailed routing needs $::env(ECO_ROUTE_MEMORY_GB) GB, $available GB available"
}

# Route the open nets
set end_iteration $::env(DETAILED_ROUTE_END_ITERATION)
if {[env_var_exists_and_non_empty ECO_ROUTE_END_ITERATION]} {
  set end_iteration $::env(ECO_ROUTE_END_ITERATION)
}
set route_args [list -droute_end_iter $end_iteration -verbose 1]
if {[env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER]} {
  lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
}
if {[env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER]} {
  lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
}
log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt {*}$route_args

# Give the held nets back their own wiring
set lost 0
foreach net $held {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  if {[$net getWire] eq "NULL"} {
    incr lost
  }
}
if {$lost > 0} {
  error "eco: $lost held nets lost their wiring in detailed routing"
}
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
report_eco routed

# Put the fill back
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Write the result as the fill stage of this variant, for the flow's final report and GDS
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
