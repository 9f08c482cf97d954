# SRAM clock gating ECO: route of the changed nets

# Read the edited design, which the edit session wrote as DEF
source $::env(SCRIPTS_DIR)/util.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
log_cmd read_def $::env(RESULTS_DIR)/5_5_sram_gating_edit.def
set block [ord::get_db_block]
set handle [open $::env(RESULTS_DIR)/5_5_sram_gating_changed.txt]
set changed [split [string trim [read $handle]] \n]
close $handle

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
set unwired [unwired_nets $block]
puts "eco: [llength $changed] changed nets, [llength $unwired] nets without wiring"
if {[lsort $unwired] ne [lsort $changed]} {
  error "eco: the nets without wiring are not the changed nets: [lrange $unwired 0 9]"
}
report_memory loaded

# Read the patch rectangles of the routed nets, which the wire path walk below does not return
set patches [dict create]
set handle [open $::env(RESULTS_DIR)/5_5_sram_gating_patches.txt]
while {[gets $handle line] >= 0} {
  lassign $line name layer x1 y1 x2 y2
  dict lappend patches $name [list $layer $x1 $y1 $x2 $y2]
}
close $handle
puts "eco: patches of [dict size $patches] nets read"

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

# Route again every net whose wiring crosses a new gate on M1 or M2, where the gate has shapes of its own:
# held as it was, such a wire shorts to the gate
set crossing {}
foreach gate [$block getInsts] {
  if {![string match *.u_clock_gate.u_icg [$gate getName]]} {
    continue
  }
  set gate_box [$gate getBBox]
  set margin 2000
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    lassign [lmap side {xMin yMin xMax yMax} {odb::Rect_$side [$net getTermBBox]}] x1 y1 x2 y2
    if {$x1 > [$gate_box xMax] + $margin || $x2 < [$gate_box xMin] - $margin
        || $y1 > [$gate_box yMax] + $margin || $y2 < [$gate_box yMin] - $margin} {
      continue
    }
    foreach shape [lindex [wire_parts $net] 0] {
      lassign $shape layer x1 y1 x2 y2
      if {$layer in {M1 M2} && $x1 < [$gate_box xMax] && $x2 > [$gate_box xMin]
          && $y1 < [$gate_box yMax] && $y2 > [$gate_box yMin]} {
        odb::dbWire_destroy [$net getWire]
        lappend crossing [$net getName]
        break
      }
    }
  }
}
puts "eco: [llength $crossing] nets cross a new gate on M1 or M2 and are routed again: $crossing"

# Hold every other routed net as special wiring, patches included, which the detailed router keeps and skips
# in pin access
proc hold_net {net} {
  set special [odb::dbSWire_create $net ROUTED]
  lassign [wire_parts $net] shapes vias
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

# Detach each held net's own wiring as well, since the detailed router clears the wiring of every net as it
# writes its result: run with the wiring attached, it left all 144,706 held nets without it
set held {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    hold_net $net
    set wire [$net getWire]
    $wire detach
    lappend held [list $net $wire]
  }
}
puts "eco: [llength $held] nets held as they are"

# Route the changed nets globally, with the flow's layers and adjustments, then in detail
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
log_cmd global_route -allow_congestion -verbose
report_memory global_routed

set route_args [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
if {[env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER]} {
  lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
}
if {[env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER]} {
  lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
}
log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/sram_gating_route_drc.rpt {*}$route_args
report_memory detail_routed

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
  error "eco: [llength $unwired] nets have lost their wiring: [lrange $unwired 0 9]"
}
puts "eco: every net with two or more pins is wired"

# Fill the sites left free around the gates, tie the new cells to the supplies as the power grid script does,
# and write the result for the final report. DEF carries the connections but not the rules.
filler_placement $::env(FILL_CELLS)
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
report_memory written
