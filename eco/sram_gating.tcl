# SRAM clock gating ECO

# Read release 1.0's routed database and its extraction at each corner
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_SOURCE_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(BELAY_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner $::env(ECO_SOURCE_DIR)/6_final.spef
}
set block [ord::get_db_block]
set db [ord::get_db]

# Report the peak memory of the session so far
proc report_memory {stage} {
  puts "eco: $stage [string trim [exec grep VmHWM /proc/[pid]/status]]"
}

# Give a clock pin's rising arrival, early and late, in ps at each corner
proc clock_arrival {pin} {
  set result {}
  foreach corner $::env(CORNERS) {
    sta::redirect_string_begin
    sta::report_arrival -scene $corner -digits 2 $pin
    set text [sta::redirect_string_end]
    if {![regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text - early late]} {
      error "eco: no rising arrival of clk at $pin at the $corner corner"
    }
    dict set result $corner [list $early $late]
  }
  return $result
}

# List the SRAMs, and a cell's or net's place for messages
proc sram_macros {block} {
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -index 0 $macros] {lindex $pair 1}]
}

proc sram_arrivals {srams} {
  set arrivals {}
  foreach sram $srams {
    dict set arrivals [$sram getName] [clock_arrival [$sram getName]/clk]
  }
  return $arrivals
}

set srams [sram_macros $block]
if {[llength $srams] != 9} {
  error "eco: expected nine SRAMs, found [llength $srams]"
}

# Gate one SRAM alone for a trial of the route's memory
if {[env_var_exists_and_non_empty ECO_TRIAL_SRAM]} {
  set srams [lmap sram $srams {expr {[$sram getName] eq $::env(ECO_TRIAL_SRAM) ? $sram : [continue]}}]
  puts "eco: trial on [llength $srams] SRAM, $::env(ECO_TRIAL_SRAM)"
}
puts "eco: SRAM clock arrivals of release 1.0, extracted"
set extracted [sram_arrivals $srams]
dict for {name times} $extracted {
  puts "eco:   $name $times"
}
report_memory loaded

# Compare arrivals on placement estimates before and after the edit, since the new nets have no extraction
log_cmd estimate_parasitics -placement
set before [sram_arrivals $srams]

# Note every signal net's pins, to find the nets that the edit changes
proc net_terms {block} {
  set terms [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set terms [$net getName] [lsort $names]
  }
  return $terms
}
set terms_before [net_terms $block]

# Find every net of the scan enable's buffer tree
proc scan_enable_nets {block} {
  set nets {}
  set pending [list [$block findNet scan_en]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
  return $nets
}

# Pick the scan enable net whose buffer lies nearest a point
proc nearest_buffer_net {nets x y} {
  set ranked {}
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lassign [[$driver getInst] getLocation] driver_x driver_y
      lappend ranked [list [expr {abs($driver_x - $x) + abs($driver_y - $y)}] $net]
    }
  }
  return [lindex [lsort -integer -index 0 $ranked] 0 1]
}

# Tell a single-input cell's sense from its Liberty function: buffer, inverter or other
proc cell_sense {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  if {$cell eq ""} {
    return other
  }
  set inputs [get_lib_pins -quiet -of_objects $cell -filter "direction == input"]
  set outputs [get_lib_pins -quiet -of_objects $cell -filter "direction == output"]
  if {[llength $inputs] != 1 || [llength $outputs] != 1} {
    return other
  }
  set input [get_property [lindex $inputs 0] name]
  set function [string map {" " "" "(" "" ")" ""} [[lindex $outputs 0] function]]
  if {$function eq $input} {
    return buffer
  }
  if {$function eq "!$input" || $function eq "$input'"} {
    return inverter
  }
  return other
}

# Trace the chip enable back from the SRAM's ce_in pin through buffers, which keep its polarity
proc enable_candidates {sram} {
  set net [[$sram findITerm ce_in] getNet]
  set nets [list $net]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [cell_sense [$driver getInst]] ne "buffer"} {
      break
    }
    set net [[[$driver getInst] getFirstInput] getNet]
    lappend nets $net
  }
  return $nets
}

# Count the inversions from a net down to the SRAM's ce_in pin; -1 when ce_in is not reached from it
proc enable_polarity {net sram} {
  set target [[$sram findITerm ce_in] getNet]
  set level [list [list $net 0]]
  for {set depth 0} {$depth < 8 && [llength $level]} {incr depth} {
    set next {}
    foreach pair $level {
      lassign $pair current inversions
      if {$current eq $target} {
        return $inversions
      }
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
          continue
        }
        set sense [cell_sense $inst]
        if {$sense eq "other"} {
          continue
        }
        set output [[$inst getFirstOutput] getNet]
        lappend next [list $output [expr {$inversions + ($sense eq "inverter")}]]
      }
    }
    set level $next
  }
  return -1
}

# Find the free or fill-only span of sites nearest a point, for one cell
proc is_fill {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

proc nearest_free_site {block master x y radius} {
  set width [$master getWidth]
  set blocked {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[is_fill $inst] || [$box xMax] <= $x - $radius || [$box xMin] >= $x + $radius
        || [$box yMax] <= $y - $radius || [$box yMin] >= $y + $radius} {
      continue
    }
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] > $y + $radius || [$box yMax] < $y - $radius
        || [$box xMax] < $x - $radius || [$box xMin] > $x + $radius} {
      continue
    }
    set site [[$row getSite] getWidth]
    set start [expr {[$box xMin] + max(0, ($x - $radius - [$box xMin]) / $site) * $site}]
    set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set in_row {}
    foreach cell $blocked {
      lassign $cell x1 y1 x2 y2
      if {$y1 < [$box yMax] && $y2 > [$box yMin]} {
        lappend in_row [list $x1 $x2]
      }
    }
    for {set site_x $start} {$site_x + $width <= min([$box xMax], $x + $radius)} {incr site_x $site} {
      set distance [expr {abs($site_x + $width / 2 - $x) + abs($row_y - $y)}]
      if {$best ne "" && $distance >= [lindex $best 0]} {
        continue
      }
      set free 1
      foreach span $in_row {
        if {[lindex $span 0] < $site_x + $width && [lindex $span 1] > $site_x} {
          set free 0
          break
        }
      }
      if {$free} {
        set best [list $distance $site_x [$box yMin] [$row getOrient]]
      }
    }
  }
  if {$best eq ""} {
    error "eco: no free site within [expr {$radius / 1000.0}] um of ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
  }
  return [lrange $best 1 end]
}

# Remove the fill cells under a box
proc remove_fill_under {block box} {
  set removed {}
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    if {[is_fill $inst] && [$cell xMin] < [$box xMax] && [$cell xMax] > [$box xMin]
        && [$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]} {
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
    }
  }
  return $removed
}

# Insert one gate per SRAM beside its clock pin
# The gate takes its clock from the net above the SRAM's leaf buffer, so that the gate's delay replaces the
# leaf buffer's and the SRAM clock keeps its arrival. Tapping the leaf net instead would add the gate's delay
# to the SRAM clock and reopen hold on the SRAM inputs.
# Sites are freed for the widest gate that the arrival may call for
set gate_master [$db findMaster ICGx5_ASAP7_75t_SL]
set test_nets [scan_enable_nets $block]
set gates {}
set removed_fill {}
foreach sram $srams {
  set prefix [string range [$sram getName] 0 end-[string length .u_macro]]
  set clock_pin [$sram findITerm clk]
  set leaf [[[$clock_pin getNet] getFirstOutput] getInst]
  set tap_net [[$leaf getFirstInput] getNet]
  set enable_net [lindex [enable_candidates $sram] 0]

  # Place the gate on the free sites nearest the clock pin
  set pin_box [$clock_pin getBBox]
  lassign [nearest_free_site $block $gate_master [$pin_box xMax] [$pin_box yMin] 15000] site_x site_y orient
  set gate [odb::dbInst_create $block $gate_master $prefix.u_clock_gate.u_icg]
  $gate setOrient $orient
  $gate setLocation $site_x $site_y
  $gate setPlacementStatus PLACED
  lappend removed_fill {*}[remove_fill_under $block [$gate getBBox]]
  set test_net [nearest_buffer_net $test_nets $site_x $site_y]

  # Connect the gate between the tree and the SRAM
  set gated_net [odb::dbNet_create $block $prefix.macro_clk]
  $gated_net setSigType CLOCK
  $clock_pin disconnect
  $clock_pin connect $gated_net
  [$gate findITerm GCLK] connect $gated_net
  [$gate findITerm CLK] connect $tap_net
  [$gate findITerm ENA] connect $enable_net
  [$gate findITerm SE] connect $test_net
  dict set gates [$sram getName] $gate
  puts "eco: [$gate getName] at ([expr {$site_x / 1000.0}], [expr {$site_y / 1000.0}]) clock [$tap_net getName]\
    enable [$enable_net getName] test [$test_net getName]"
}
global_connect
puts "eco: [llength $removed_fill] fill cells removed under the gates: $removed_fill"

# Check that each gate's enable has the polarity of ce_in, before anything is routed
set polarity_misses 0
dict for {name gate} $gates {
  set sram [$block findInst $name]
  set inversions [enable_polarity [[$gate findITerm ENA] getNet] $sram]
  if {$inversions != 0} {
    puts "eco: enable polarity miss at [$gate getName]: [expr {$inversions < 0 ? "ce_in not reached" : "$inversions inversions"}] from\
      [[[$gate findITerm ENA] getNet] getName] to ce_in"
    incr polarity_misses
  }
}
if {$polarity_misses} {
  error "eco: enable polarity check failed at $polarity_misses gates"
}
puts "eco: enable polarity check passed: each gate's enable reaches ce_in through buffers only"

# Choose each gate's drive and flavour for the arrival nearest release 1.0's
# An SRAM clock that comes later reopens hold on the SRAM inputs, whose worst hold slack at the fast corner
# is 12 ps in release 1.0, so a later arrival is allowed only ECO_ARRIVAL_LATE_PS. An earlier one costs
# hold on the read data, with over 120 ps of slack, and is allowed ECO_ARRIVAL_EARLY_PS.
set late_limit $::env(ECO_ARRIVAL_LATE_PS)
set early_limit $::env(ECO_ARRIVAL_EARLY_PS)
proc arrival_shift {name before} {
  set worst_late -1e9
  set worst_early -1e9
  dict for {corner times} [clock_arrival $name/clk] {
    foreach time $times reference [dict get $before $name $corner] {
      set worst_late [expr {max($worst_late, $time - $reference)}]
      set worst_early [expr {max($worst_early, $reference - $time)}]
    }
  }
  return [list $worst_late $worst_early]
}
# Each candidate is tried on all gates at once, since a master swap drops the estimates of the gate's nets
set gate_choice [dict create]
foreach drive {x1 x2 x3 x4 x5} {
  foreach flavour {R L SL} {
    set master [$db findMaster ICG${drive}_ASAP7_75t_$flavour]
    if {$master eq "NULL"} {
      continue
    }
    dict for {name gate} $gates {
      $gate swapMaster $master
    }
    estimate_parasitics -placement
    dict for {name gate} $gates {
      lassign [arrival_shift $name $before] late early
      set cost [expr {max($late / $late_limit, $early / $early_limit)}]
      if {![dict exists $gate_choice $name] || $cost < [lindex [dict get $gate_choice $name] 0]} {
        dict set gate_choice $name [list $cost $master]
      }
    }
  }
}
dict for {name gate} $gates {
  $gate swapMaster [lindex [dict get $gate_choice $name] 1]
}

# Check every SRAM clock pin's arrival against release 1.0's, before anything is routed
log_cmd estimate_parasitics -placement
set arrival_misses 0
dict for {name gate} $gates {
  lassign [arrival_shift $name $before] late early
  set times [clock_arrival $name/clk]
  puts [format "eco: %s %s: arrival %s, release 1.0 %s (estimated), %.1f ps later, %.1f ps earlier at worst" \
    $name [[$gate getMaster] getName] $times [dict get $before $name] $late $early]
  if {$late > $late_limit || $early > $early_limit} {
    puts "eco: arrival miss at $name: allowed $late_limit ps later and $early_limit ps earlier"
    incr arrival_misses
  }
}
if {$arrival_misses} {
  error "eco: SRAM clock arrival check failed at $arrival_misses SRAMs"
}
puts "eco: SRAM clock arrival check passed"

# Find the nets that the edit changed
set terms_after [net_terms $block]
set changed [lmap {name terms} $terms_after {
  expr {[dict exists $terms_before $name] && [dict get $terms_before $name] eq $terms ? [continue] : $name}
}]
puts "eco: [llength $changed] nets changed: $changed"

# Find the nets with pins on two or more cells or ports that have no wiring, apart from those given
proc unwired_nets {block skip} {
  set unwired {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $skip [$net getName]]} {
      continue
    }
    if {[$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
      lappend unwired [$net getName]
    }
  }
  return $unwired
}
set changed_set [dict create]
foreach name $changed {
  dict set changed_set $name 1
}
set unwired [unwired_nets $block $changed_set]
if {[llength $unwired]} {
  error "eco: [llength $unwired] unchanged nets have lost their wiring before routing: [lrange $unwired 0 9]"
}
report_memory edited

if {[env_var_equals ECO_CHECK_ONLY 1]} {
  puts "eco: checks passed; ECO_CHECK_ONLY is set, so nothing is routed or written"
  exit
}

# Clear the changed nets' wires, and write the edited design for the route session
# The route runs in a session of its own, read from DEF: run from this database, the detailed router stopped
# with a segmentation fault in updateDbAccessPoints as it wrote its result, after routing the nets cleanly.
foreach name $changed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
write_def $::env(RESULTS_DIR)/5_5_sram_gating_edit.def
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
set handle [open $::env(RESULTS_DIR)/5_5_sram_gating_changed.txt w]
puts $handle [join $changed \n]
close $handle
report_memory written
