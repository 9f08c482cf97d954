# Timing ECO: route and timing of the edit

# Read the libraries and the edited design
# The edit is read as the database that the edit session wrote. In run build_03, whose route session read the
# edit back from DEF and wrote its result after extraction, every net's wiring was joined into new paths whose
# wire ends had lost their extensions, which left thousands of minimum-area and spacing faults on the
# unchanged nets. Run build_05 showed extraction alone to do that (see the write below).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set results $::env(RESULTS_DIR)
log_cmd read_db $results/5_4_eco_edit.odb

# Give the layers and cuts the flow's resistances before anything is extracted, as the final report does
# when it loads the design. Without them every net was extracted with less resistance, and the clock sinks
# arrived 5 to 16 ps earlier than on the base run's extraction.
source $::env(LAYER_PARASITICS_FILE)
source $::env(BELAY_FLOW)/clock_arrivals.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Read a list of names, one a line
proc read_names {file} {
  set handle [open $file]
  set names [split [string trim [read $handle]] \n]
  close $handle
  return [lsearch -all -inline -not -exact $names ""]
}
set changed [read_names $results/5_4_eco_changed.txt]
# The clock pins of the nets that the edit split for clock slew, whose arrivals moved by design
set split_sinks [read_names $results/eco_clock_split_sinks.txt]
set changed_cells [read_names $results/5_4_eco_cells.txt]

# Report the peak memory of the session so far
proc report_memory {stage} {
  puts "eco: $stage [string trim [exec grep VmHWM /proc/[pid]/status]]"
}

# Find the nets with pins on two or more cells or ports that have no wiring
proc unwired_nets {block} {
  set unwired {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
      lappend unwired [$net getName]
    }
  }
  return $unwired
}

# Check that the nets without wiring are the changed nets
set to_route [lmap name $changed {
  set net [$block findNet $name]
  expr {$net eq "NULL" || [$net getITermCount] + [$net getBTermCount] < 2 ? [continue] : $name}
}]
set unwired [unwired_nets $block]
puts "eco: [llength $changed] changed nets, [llength $to_route] of them with two or more pins,\
  [llength $unwired] nets without wiring"
if {[lsort $unwired] ne [lsort $to_route]} {
  error "eco: wiring check failed, the nets without wiring are not the changed nets: [lrange $unwired 0 9]"
}
report_memory loaded

# Read the patch rectangles of the routed nets, which the wire path walk below does not return
set patches [dict create]
set handle [open $results/5_4_eco_patches.txt]
while {[gets $handle line] >= 0} {
  lassign $line name layer x1 y1 x2 y2
  dict lappend patches $name [list $layer $x1 $y1 $x2 $y2]
}
close $handle
puts "eco: patches of [dict size $patches] nets read"

# Give a via's shapes as layer name and box around its origin
proc via_shapes {via} {
  if {![dict exists $::via_shapes $via]} {
    dict set ::via_shapes $via [lmap box [$via getBoxes] {
      list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
  }
  return [dict get $::via_shapes $via]
}
set ::via_shapes [dict create]

# Give a net's wiring as its shapes (layer name and box, patches included) and its vias (via and place)
proc wire_parts {net} {
  set shapes {}
  set vias {}
  set path [odb::dbWirePath]
  set segment [odb::dbWirePathShape]
  set walker [odb::dbWirePathItr]
  $walker begin [$net getWire]
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $segment]} {
      set shape [odb::dbWirePathShape_shape_get $segment]
      if {[odb::dbShape_isVia $shape]} {
        set via [odb::dbShape_getTechVia $shape]
        if {$via eq "NULL"} {
          set via [odb::dbShape_getVia $shape]
        }
        set point [odb::dbWirePathShape_point_get $segment]
        lappend vias [list $via [odb::Point_getX $point] [odb::Point_getY $point]]
      } else {
        set box [odb::dbShape_getBox $shape]
        lappend shapes [list [[odb::dbShape_getTechLayer $shape] getName] \
          {*}[lmap side {xMin yMin xMax yMax} {odb::Rect_$side $box}]]
      }
    }
  }
  if {[dict exists $::patches [$net getName]]} {
    lappend shapes {*}[dict get $::patches [$net getName]]
  }
  return [list $shapes $vias]
}

# File each new or resized cell's box, on the layers of its own shapes, in bins of 10 um
set bin [expr {10 * [$block getDbUnitsPerMicron]}]
set cell_bins [dict create]
foreach name $changed_cells {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  set layers [dict create]
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    if {[$box getTechLayer] ne "NULL"} {
      dict set layers [[$box getTechLayer] getName] 1
    }
  }
  set box [$inst getBBox]
  for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
    for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
      foreach layer [dict keys $layers] {
        dict lappend cell_bins $layer,$x,$y [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# Tell whether a shape overlaps a new or resized cell on a layer where the cell has shapes of its own
proc crosses_cell {layer x1 y1 x2 y2} {
  set bin $::bin
  for {set x [expr {$x1 / $bin}]} {$x <= $x2 / $bin} {incr x} {
    for {set y [expr {$y1 / $bin}]} {$y <= $y2 / $bin} {incr y} {
      if {![dict exists $::cell_bins $layer,$x,$y]} {
        continue
      }
      foreach box [dict get $::cell_bins $layer,$x,$y] {
        lassign $box cell_x1 cell_y1 cell_x2 cell_y2
        if {$x1 < $cell_x2 && $x2 > $cell_x1 && $y1 < $cell_y2 && $y2 > $cell_y1} {
          return 1
        }
      }
    }
  }
  return 0
}

# Hold a net as special wiring, patches included, which the detailed router keeps and skips in pin access
proc hold_net {net shapes vias} {
  set special [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    lassign $shape layer x1 y1 x2 y2
    set direction [expr {$x2 - $x1 >= $y2 - $y1 ? $::odb::dbSBox_HORIZONTAL : $::odb::dbSBox_VERTICAL}]
    odb::dbSBox_create $special [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2 COREWIRE $direction
  }
  foreach placed $vias {
    odb::dbSBox_create $special {*}$placed COREWIRE
  }
  $net setSpecial
  $net clearGuides
}

# Hold every routed net whose wiring stays clear of the new and resized cells, and detach its own wiring,
# since the detailed router clears the wiring of every net as it writes its result. A net whose wiring
# crosses such a cell is routed again: held as it was, it would short to the cell's own shapes.
set held {}
set crossing {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  lassign [wire_parts $net] shapes vias
  set crosses 0
  foreach shape $shapes {
    if {[crosses_cell {*}$shape]} {
      set crosses 1
      break
    }
  }
  foreach placed $vias {
    lassign $placed via x y
    foreach shape [via_shapes $via] {
      lassign $shape layer x1 y1 x2 y2
      if {!$crosses && [crosses_cell $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]} {
        set crosses 1
      }
    }
  }
  if {$crosses} {
    odb::dbWire_destroy [$net getWire]
    lappend crossing [$net getName]
    continue
  }
  hold_net $net $shapes $vias
  set wire [$net getWire]
  $wire detach
  lappend held [list $net $wire]
}
lappend to_route {*}$crossing
puts "eco: [llength $held] nets held as they are; [llength $crossing] nets cross a new or resized cell and are\
  routed again with the changed ones: [lrange $crossing 0 19]"
report_memory held

# Route the changed nets globally, with the flow's layers and adjustments, then in detail
set drc_report $::env(REPORTS_DIR)/5_4_eco_route_drc.rpt
file delete $drc_report
if {[llength $to_route]} {
  source $::env(FASTROUTE_TCL)
  source $::env(BELAY_FLOW)/grt_layers.tcl
  log_cmd global_route -allow_congestion -verbose
  report_memory global_routed

  # Stop unless the route can run without swapping
  set available [expr {[lindex [exec grep MemAvailable /proc/meminfo] 1] / 1048576}]
  puts "eco: $available GB available for detailed routing, $::env(ECO_ROUTE_MEMORY_GB) GB needed"
  if {$available < $::env(ECO_ROUTE_MEMORY_GB)} {
    error "eco: detailed routing needs $::env(ECO_ROUTE_MEMORY_GB) GB available, $available GB are"
  }
  set route_args [list -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) -verbose 1]
  if {[env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER]} {
    lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
  }
  if {[env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER]} {
    lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
  }
  # Remove the pin access points that the base route stored in the database. With them in place the
  # router crashed while writing its own access points back after the route.
  set access_points [$block getAccessPoints]
  puts "eco: clearing [llength $access_points] access points of the routed database"
  foreach access_point $access_points {
    odb::dbAccessPoint_destroy $access_point
  }
  log_cmd detailed_route -output_drc $drc_report {*}$route_args
  report_memory detail_routed
}

# Give the held nets back their wiring, and stop if any net has lost its wiring
foreach pair $held {
  lassign $pair net wire
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $wire attach $net
}
set unwired [unwired_nets $block]
if {[llength $unwired]} {
  error "eco: wiring check failed, [llength $unwired] nets have lost their wiring: [lrange $unwired 0 9]"
}
puts "eco: wiring check passed: every net with two or more pins is wired"

# Check for opens and shorts: the router's own count of violations on the nets it routed, against each
# other and against the held wiring, and design_is_routed over every net
set violations 0
if {[llength $to_route]} {
  if {![file exists $drc_report]} {
    error "eco: open and short check failed: the router wrote no violation report"
  }
  set handle [open $drc_report]
  set violations [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}
if {$violations > 0 || ![design_is_routed]} {
  error "eco: open and short check failed: $violations router violations in [file tail $drc_report],\
    routed [design_is_routed]"
}
puts "eco: open and short check passed: [llength $to_route] nets routed with 0 router violations (shorts,\
  spacing and open pins of the routed nets, against held wiring too), and design_is_routed finds no net\
  without routing"

# Fill the free sites, tie the new cells to the supplies as the power grid script does, and check the
# placement. DEF carries the connections but not the rules.
filler_placement $::env(FILL_CELLS)
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
check_placement
puts "eco: placement check passed"
report_memory filled

# Write the result before extraction, as the flow's final report does. Extraction orders each net's wiring
# into connected paths and drops the patch rectangles at wire ends in the database itself. Run build_05's
# result, written after extraction, broke the M2 enclosure of V1 34,462 times in the windows that sign-off's
# drc read. The checks below read the extraction; the result takes its final name only once they pass.
set unchecked $results/6_1_fill_unchecked.odb
write_db $unchecked

# Extract the result with the flow's rules, and time it at each corner as the edit session did
define_process_corner -ext_model_index 0 X
log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/5_4_eco.spef
set ::clock_tree_built 1
read_sdc $::env(BELAY_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner $results/5_4_eco.spef
}
foreach corner $::env(CORNERS) {
  puts [format "eco: extracted %s setup WNS %.1f TNS %.1f hold WNS %.1f TNS %.1f" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
report_memory extracted

# Check that no endpoint misses that met before the edit, and that none that missed got worse
set before [dict create]
set handle [open $results/eco_misses_before.txt]
while {[gets $handle line] >= 0} {
  lassign $line corner delay endpoint slack
  dict set before [list $corner $delay $endpoint] $slack
}
close $handle
set made {}
foreach corner $::env(CORNERS) {
  foreach delay {max min} {
    foreach path_end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
                        -endpoint_path_count 1 -slack_max 0] {
      set key [list $corner $delay [get_full_name [get_property $path_end endpoint]]]
      set slack [get_property $path_end slack]
      if {![dict exists $before $key]} {
        lappend made [format "%s %.2f ps, met before" $key $slack]
      } elseif {$slack < [dict get $before $key]} {
        lappend made [format "%s %.2f ps, was %.2f ps" $key $slack [dict get $before $key]]
      }
    }
  }
}
if {[llength $made]} {
  error "eco: timing check failed, the edit made [llength $made] setup or hold misses: [lrange $made 0 9]"
}
puts "eco: timing check passed: no endpoint misses that met before, and none that missed got worse\
  ([dict size $before] misses before)"

# Compare every clock sink's arrival with its arrival before the edit
set arrival_misses {}
foreach corner $::env(CORNERS) {
  set arrivals [write_clock_arrivals $corner $results/eco_arrivals_after_$corner.csv \
    $results/eco_srams_after_$corner.csv]
  set before [read_clock_arrivals $results/eco_arrivals_before_$corner.csv]
  foreach name $split_sinks {
    if {[dict exists $before $name] && [dict exists $arrivals $name]} {
      puts [format "eco: split clock pin %s at %s: late arrival %.1f ps, was %.1f ps" $name $corner \
        [lindex [dict get $arrivals $name] 1] [lindex [dict get $before $name] 1]]
    }
    dict unset before $name
    dict unset arrivals $name
  }
  foreach miss [moved_sinks $before $arrivals $::env(ECO_ARRIVAL_TOLERANCE_PS)] {
    lappend arrival_misses "$corner $miss"
  }
}
if {[llength $arrival_misses]} {
  error "eco: clock arrival check failed, [llength $arrival_misses] sink arrivals moved by more than\
    $::env(ECO_ARRIVAL_TOLERANCE_PS) ps: [lrange $arrival_misses 0 9]"
}
puts "eco: clock arrival check passed: no sink moved by more than $::env(ECO_ARRIVAL_TOLERANCE_PS) ps at\
  either corner"

# Give the result, written before extraction, the name of this variant's fill stage, for the flow's final
# report and GDS
file rename -force $unchecked $results/6_1_fill.odb
report_memory written
