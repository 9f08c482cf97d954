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

# Count the pins whose slew is within the margin of its limit, at any corner
proc slew_misses {margin} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_count 10000 -verbose
  set report [sta::redirect_string_end]
  set count 0
  foreach {- limit slew} [regexp -all -inline {max slew\s+(\S+)\s+slew\s+(\S+)} $report] {
    if {$slew > $limit * (1 - $margin / 100.0)} {
      incr count
    }
  }
  return $count
}

# Describe a cell pin by its shapes, which a Vt swap keeps
proc pin_shapes {mterm} {
  set key "[[$mterm getMaster] getName]/[$mterm getName]"
  if {![dict exists $::pin_shapes $key]} {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        lappend shapes [expr {$layer eq "NULL" ? "via" : [$layer getName]}] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
    dict set ::pin_shapes $key $shapes
  }
  return [dict get $::pin_shapes $key]
}
set ::pin_shapes [dict create]

# Snapshot every signal net's pins: their shapes and their cells' places
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set mterm [$iterm getMTerm]
      lappend terms "[$inst getName]/[$mterm getName] [pin_shapes $mterm] [$inst getLocation] [$inst getOrient]"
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

# Speed up by one flavour (R, L, SL) the driver of each pin whose slew at any corner lies within
# ECO_SLEW_VT_MARGIN percent of its limit. A faster flavour drives a sharper edge into the same wire.
# The hold passes below leave these drivers alone.
if {![env_var_exists_and_non_empty ECO_SLEW_VT_MARGIN]} {
  set ::env(ECO_SLEW_VT_MARGIN) 5
}
set rejected [dict create]
set slew_sped 0
sta::redirect_string_begin
report_check_types -max_slew -max_count 10000
set report [sta::redirect_string_end]
foreach line [split $report \n] {
  if {![regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line - pin_name limit slew]} {
    continue
  }
  if {$limit <= 0 || $slew <= $limit * (1 - $::env(ECO_SLEW_VT_MARGIN) / 100.0)} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $rejected [$inst getName]]
        || ![regexp {^(.*_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] - base flavour]} {
      continue
    }
    set faster [[ord::get_db] findMaster $base[dict get {R L L SL} $flavour]]
    if {$faster ne "NULL"} {
      $inst swapMaster $faster
      dict set rejected [$inst getName] 1
      incr slew_sped
    }
  }
}
puts "eco: slew pass sped up $slew_sped drivers"

# Repair setup by Vt swaps: on each path within ECO_SETUP_MARGIN at the slow corner, every combinational
# cell of R or L flavour becomes one flavour faster. The swaps are made directly: repair_timing had the
# global router route the resized cells' nets again, which cleared their wires (in run release_01 the five
# nets of the one cell that it swapped were left without wiring), and the nets keep their extracted
# parasitics this way.
for {set pass 1} {$pass <= 3} {incr pass} {
  set sped 0
  # find_timing_paths takes the slack in the session's time unit, ps
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 10000 \
                      -endpoint_path_count 1 -slack_max $::env(ECO_SETUP_MARGIN)] {
    foreach pin [[$path_end path] pins] {
      # The path's pins include its clock network, which stays as the tree stage built it
      if {[$pin is_top_level_port] || ![$pin is_driver] || [sta::is_clock $pin]} {
        continue
      }
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]
          || ![regexp {^(.*_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] - base flavour]} {
        continue
      }
      set faster [[ord::get_db] findMaster $base[dict get {R L L SL} $flavour]]
      if {$faster ne "NULL"} {
        $inst swapMaster $faster
        dict set rejected [$inst getName] 1
        incr sped
      }
    }
  }
  puts "eco: setup pass $pass sped up $sped cells"
  if {$sped == 0} {
    break
  }
}

# Slow the cells on fast-corner hold misses down by one flavour (SL, L, R) where setup keeps its margin
set setup_margin [expr {$::env(ECO_SETUP_MARGIN) * 1e-12}]
for {set pass 1} {$pass <= 2} {incr pass} {
  set slowed 0
  foreach path_end [find_timing_paths -path_delay min -corner fast -group_path_count 10000 \
                      -endpoint_path_count 1 -slack_max [expr {$::env(ECO_HOLD_MARGIN) * 1e-12}]] {
    foreach pin [lrange [[$path_end path] pins] 1 end] {
      if {[$pin is_top_level_port]} {
        break
      }
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {[[$inst getMaster] isSequential]} {
        break
      }
      if {![$pin is_driver] || [dict exists $rejected [$inst getName]]
          || ![regexp {^(.*_ASAP7_75t_)(SL|L)$} [[$inst getMaster] getName] - base flavour]} {
        continue
      }
      set master [$inst getMaster]
      set slower [[ord::get_db] findMaster $base[dict get {SL L L R} $flavour]]
      if {$slower eq "NULL"} {
        continue
      }
      $inst swapMaster $slower
      set path [sta::vertex_worst_slack_path [lindex [$pin vertices] 0] max]
      if {$path ne "NULL" && [$path slack] < $setup_margin} {
        $inst swapMaster $master
        dict set rejected [$inst getName] 1
      } else {
        incr slowed
      }
    }
  }
  puts "eco: hold pass $pass slowed $slowed cells"
}

# Count the cells swapped, and judge the round at the ECO's margins
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr swapped
    dict set masters $name [[$inst getMaster] getName]
  }
}
set slew [slew_misses $::env(ECO_SLEW_MARGIN)]
puts "eco: Vt swaps $swapped cells, $slew slew misses within $::env(ECO_SLEW_MARGIN)%"
report_eco vt_swapped
set metal_free [expr {$slew == 0}]
foreach corner $::env(CORNERS) {
  if {[sta::worst_slack -corner $corner -max] < $::env(ECO_SETUP_MARGIN)
      || [sta::worst_slack -corner $corner -min] < $::env(ECO_HOLD_MARGIN)} {
    set metal_free 0
  }
}

# A repair that changes nets needs a detailed route, whose first pass visits every worker of the die: it
# passed 29 GB a fifth of the way through on the database of run signoff_02, and the base run's own detailed
# route peaked at 48 GB. On a machine with less memory than ECO_ROUTE_MEMORY_GB the Vt round's result, which
# needs no routing, is kept and judged as it is. The machine's total memory decides, so that the outcome does
# not depend on what else runs beside the stage.
set total_memory [lindex [regexp -all -inline {\S+} [lindex [split [exec free -g] \n] 1]] 1]
set can_route [expr {![env_var_exists_and_non_empty ECO_ROUTE_MEMORY_GB] || $total_memory >= $::env(ECO_ROUTE_MEMORY_GB)}]
if {!$metal_free && !$can_route} {
  puts "eco: the Vt round leaves margins unmet, but a repair of nets needs $::env(ECO_ROUTE_MEMORY_GB) GB for\
    detailed routing and the machine has $total_memory GB: the Vt round's result is kept"
}

# Repair slew, setup and hold on the extracted parasitics, unless the swaps met every margin
if {!$metal_free && $can_route} {
  # Give repair_design the parasitics source that it sees in a fresh session. Left at detailed routing by
  # repair_timing, it builds each net's tree from the global routes and stopped on a net whose route from the
  # drawn wires misses a pin (RSZ-0074).
  est::set_parasitics_src placement
  log_cmd repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
  log_cmd repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_passes 20 -verbose
  log_cmd repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
}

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
  set open {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
      lappend open [$net getName]
    }
  }
  if {[llength $open]} {
    error "eco: [llength $open] nets have no wiring, though no net changed: [lrange $open 0 9]"
  }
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
