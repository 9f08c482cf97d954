# Floorplan and scan check

set failures 0
proc report {name passed text} {
  global failures
  puts [format "%-5s %-18s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
  if {!$passed} {
    incr failures
  }
}

# Read the flow's settings
foreach name {CHECK_ODB CHECK_CONFIG} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL  input              $name is not set or names no file"
    exit 1
  }
}
set settings [dict create]
set config [open $::env(CHECK_CONFIG)]
while {[gets $config line] >= 0} {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    puts "FAIL  input              $::env(CHECK_CONFIG) does not set $name"
    exit 1
  }
  return [dict get $settings $name]
}
set plan [setting CORE_UTILIZATION_PLAN]
set halo [setting MACRO_HALO_UM]
set band_height [setting BUS_BAND_UM]
set channel [setting SRAM_CHANNEL_UM]

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / $dbu}]
set core_y0 [expr {[$core yMin] / $dbu}]
set core_x1 [expr {[$core xMax] / $dbu}]
set core_y1 [expr {[$core yMax] / $dbu}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set band [expr {$core_y0 + $band_height}]
puts "Checking [file tail $::env(CHECK_ODB)]: core [format {%.2f x %.2f} $core_width $core_height] um"

proc microns {box} {
  global dbu
  return [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

# Utilization: standard cells with taps, without fill and decap, and macros, over the core
set cell_area 0.0
set macro_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend srams $inst
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

# The core is sized for the plan with the layout's growth included, which a placed design has only in part
set low [expr {$plan - 8.0}]
set high [expr {$plan + 2.0}]
report utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.1f%% (cells %.0f um2, macros %.0f um2), planned %s%% after layout, accepted %.0f to %.0f%%" \
    $utilization $cell_area $macro_area $plan $low $high]

# Aspect ratio
set ratio [expr {$core_width / $core_height}]
report aspect_ratio [expr {abs($ratio - 2.0) <= 0.02}] [format "core width over height %.3f, planned 2" $ratio]

# Macro orientation, R0 or MY only
set wrong {}
foreach inst $srams {
  if {[$inst getOrient] ni {R0 MY}} {
    lappend wrong "[$inst getName] [$inst getOrient]"
  }
}
report orientation [expr {[llength $srams] == 9 && [llength $wrong] == 0}] \
  "[llength $srams] SRAMs, not R0 or MY: [expr {[llength $wrong] ? [join $wrong {, }] : {none}}]"

# Tone bank pairs face their channel; the estimate bank stands at the east edge above the bus band
set banks [dict create]
set estimate ""
foreach inst $srams {
  if {[string match *estimate* [$inst getName]]} {
    set estimate $inst
  } elseif {[regexp {bank([0-7])\D} [$inst getName] -> index]} {
    dict set banks $index $inst
  }
}
set faults {}
if {[dict size $banks] != 8 || $estimate eq ""} {
  lappend faults "expected eight tone banks and an estimate bank"
} else {
  for {set pair 0} {$pair < 4} {incr pair} {
    lassign [microns [[dict get $banks $pair] getBBox]] wx0 wy0 wx1 wy1
    lassign [microns [[dict get $banks [expr {$pair + 4}]] getBBox]] ex0 ey0 ex1 ey1
    set gap [expr {$ex0 - $wx1}]
    if {[[dict get $banks $pair] getOrient] ne "MY" || [[dict get $banks [expr {$pair + 4}]] getOrient] ne "R0"} {
      lappend faults "pair $pair is not MY beside R0"
    }
    if {abs($wy0 - $ey0) > 0.01 || abs($gap - $channel) > 0.5} {
      lappend faults [format "pair %d has a channel of %.2f um at heights %.2f and %.2f" $pair $gap $wy0 $ey0]
    }
    if {$ex1 > [lindex [microns [$estimate getBBox]] 0]} {
      lappend faults "pair $pair is not west of the lanes"
    }
  }
  lassign [microns [$estimate getBBox]] x0 y0 x1 y1
  if {[$estimate getOrient] ne "R0" || $core_x1 - $x1 > 1.0 || $y0 < $band + $halo - 0.01} {
    lappend faults [format "estimate bank %s at (%.2f, %.2f) to (%.2f, %.2f)" [$estimate getOrient] $x0 $y0 $x1 $y1]
  }
}
report macro_places [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? [join $faults {; }] : "four facing pairs west of the lanes, estimate bank at the east edge"}]

# Halos: every SRAM has one, with no row and no standard cell's centre inside it
set faults {}
set keepouts {}
foreach inst $srams {
  set box [$inst getHalo]
  if {$box eq "NULL"} {
    lappend faults "[$inst getName] has no halo"
    continue
  }
  foreach side {xMin yMin xMax yMax} {
    if {[$box $side] / $dbu < $halo - 0.001} {
      lappend faults "[$inst getName] halo $side [expr {[$box $side] / $dbu}] um"
    }
  }
  lassign [microns [$inst getBBox]] x0 y0 x1 y1
  lappend keepouts [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
}
set intruders 0
set intruder_names {}
foreach row [$block getRows] {
  lassign [microns [$row getBBox]] x0 y0 x1 y1
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if {$x0 < $kx1 - 0.001 && $x1 > $kx0 + 0.001 && $y0 < $ky1 - 0.001 && $y1 > $ky0 + 0.001} {
      lappend faults "row [$row getName] inside a halo"
    }
  }
}
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / $dbu}]
set legal 0
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  lassign [microns [$inst getBBox]] x0 y0 x1 y1
  incr cells
  set rows [expr {($y0 - $core_y0) / $row_height}]
  if {abs($rows - round($rows)) < 0.001} {
    incr legal
  }
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if {$x > $kx0 && $x < $kx1 && $y > $ky0 && $y < $ky1} {
      incr intruders
      if {$intruders <= 3} {
        lappend intruder_names [$inst getName]
      }
    }
  }
}
# Cells of a global placement may still overlap halos, which legalization clears, so only a legalized
# placement fails on them
set legalized [expr {$legal == $cells}]
if {$legalized && $intruders} {
  lappend faults "$intruders cells in halos, such as [join $intruder_names {, }]"
}
report halos [expr {[llength $faults] == 0}] \
  [format "%d SRAMs with %.1f um halos and no rows in them; %d cell centres in them, %s%s" [llength $srams] $halo \
    $intruders [expr {$legalized ? "legalized" : "not legalized yet"}] [expr {[llength $faults] ? ": [join [lrange $faults 0 4] {; }]" : ""}]]

# Bus fences: two exclusive regions in the bus band at a third and two thirds of the width
set faults {}
set regions [$block getRegions]
if {[llength $regions] != 2} {
  lappend faults "[llength $regions] fences instead of 2"
}
foreach region $regions {
  set name [$region getName]
  if {![regexp {(\d)$} $name -> stage]} {
    lappend faults "fence $name has no stage number"
    continue
  }
  lassign [microns [lindex [$region getBoundaries] 0]] x0 y0 x1 y1
  set centre [expr {($x0 + $x1) / 2 - $core_x0}]
  if {abs($centre - $stage * $core_width / 3.0) > 2.0 || $y1 > $band + 0.01 || [$region getRegionType] ne "EXCLUSIVE"} {
    lappend faults [format "%s %s at x %.1f to %.1f, y %.1f to %.1f" $name [$region getRegionType] $x0 $x1 $y0 $y1]
  }
  set members 0
  foreach inst [concat [$region getRegionInsts] {*}[lmap group [$region getGroups] {$group getInsts}]] {
    incr members
    lassign [microns [$inst getBBox]] ix0 iy0 ix1 iy1
    set ix [expr {($ix0 + $ix1) / 2}]
    set iy [expr {($iy0 + $iy1) / 2}]
    if {[$inst isPlaced] && ($ix < $x0 || $ix > $x1 || $iy < $y0 || $iy > $y1)} {
      lappend faults "[$inst getName] outside $name"
    }
  }
  if {$members < 257} {
    lappend faults "$name holds $members cells"
  }
}
report bus_fences [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? [join [lrange $faults 0 4] {; }] : "stages at a third and two thirds of the width in the bus band"}]

# Pin sides and layers
proc planned_edge {name} {
  if {[regexp {^(tone_|bus_in_)} $name]} { return west }
  if {[regexp {^(bus_out_|est_)} $name]} { return east }
  if {[regexp {^(job_|result_)} $name]} { return north }
  return south
}
set die_box [microns $die]
set max_layer [[$tech findLayer [setting MAX_ROUTING_LAYER]] getRoutingLevel]
set estimate_top [expr {$estimate eq "" ? 0 : [lindex [microns [$estimate getBBox]] 3] + $halo}]
set faults {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  if {[llength $pins] != 1 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    lappend faults "$name is not placed"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  lassign [microns $box] x0 y0 x1 y1
  set layer [$box getTechLayer]
  set edge ""
  if {abs($x0 - [lindex $die_box 0]) < 0.001} { set edge west }
  if {abs($x1 - [lindex $die_box 2]) < 0.001} { set edge east }
  if {abs($y0 - [lindex $die_box 1]) < 0.001} { set edge south }
  if {abs($y1 - [lindex $die_box 3]) < 0.001} { set edge north }
  if {$edge ne [planned_edge $name]} {
    lappend faults "$name on '$edge' instead of [planned_edge $name]"
  }
  if {[$layer getRoutingLevel] > $max_layer || [$layer getRoutingLevel] < 2} {
    lappend faults "$name on [$layer getName]"
  }
  if {[regexp {^bus_(in|out)_} $name] && ($y1 > $band + 0.001 || [$layer getName] ni {M4 M6})} {
    lappend faults [format "%s at y %.2f on %s, outside the bus band on M4 and M6" $name $y0 [$layer getName]]
  }
  if {[regexp {^est_} $name] && $y0 < $estimate_top} {
    lappend faults [format "%s at y %.2f, beside the estimate bank" $name $y0]
  }
}
report pin_sides [expr {[llength $faults] == 0}] \
  [format "%d signal pins%s" $signal_pins [expr {[llength $faults] ? ": [join [lrange $faults 0 4] {; }] ([llength $faults] in all)" : " on their planned edges and layers"}]]

# Routing layers: the flow's signal layers, and no signal wire above them
set faults {}
if {[setting MIN_ROUTING_LAYER] ne "M2" || [setting MAX_ROUTING_LAYER] ne "M7"} {
  lappend faults "signal layers [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER]"
}
set high_wires 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }

  # Walk the wire and take the highest layer of its paths and of its vias' top layers
  $decoder begin [$net getWire]
  set top 0
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
        $::odb::dbWireDecoder_VWIRE]} {
      set level [[$decoder getLayer] getRoutingLevel]
    } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
      set level [[[$decoder getTechVia] getTopLayer] getRoutingLevel]
    } elseif {$op == $::odb::dbWireDecoder_VIA} {
      set level [[[$decoder getVia] getTopLayer] getRoutingLevel]
    } else {
      continue
    }
    set top [expr {max($top, $level)}]
  }
  if {$top > $max_layer} {
    incr high_wires
  }
}
if {$high_wires} {
  lappend faults "$high_wires signal nets routed above [setting MAX_ROUTING_LAYER]"
}
report routing_layers [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? [join $faults {; }] : "signals on M2 to M7, none above"}]

# Supply pins on M9 only
set faults {}
foreach supply {VDD VSS} {
  set bterm [$block findBTerm $supply]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    lappend faults "$supply has no pins"
    continue
  }
  set layers {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set layers [lsort -unique $layers]
  if {$layers ne "M9"} {
    lappend faults "$supply pins on $layers"
  }
}
report supply_pins [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? [join $faults {; }] : "VDD and VSS pins on M9"}]

# Supply connections: every supply pin of every cell and macro is on a supply net of its kind
# The placer's buffers take their supply from the flow's connection rules only at the final stage, so apply
# the rules to this copy first and fail on any pin that they leave open.
global_connect
set faults {}
set checked 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    incr checked
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
report supply_connections [expr {$checked > 0 && [llength $faults] == 0}] \
  [format "%d supply pins, %d not on a supply net%s" $checked [llength $faults] \
    [expr {[llength $faults] ? ": [join [lrange $faults 0 4] {, }]" : ""}]]

# Scan chains: trace each from scan_in to scan_out through SI and QN
proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set net [[$inst getFirstInput] getNet]
    }
  }
  return ""
}
proc driving_flop {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return "port [[lindex [$net getBTerms] 0] getName]"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return $inst
    }
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst getFirstInput] getNet]
  }
  return ""
}
# The next flop on a scan path from a net, through buffers and inverters, or the scan_out port
proc next_on_chain {net} {
  set nets [list $net]
  for {set visited 0} {$visited < 1000 && [llength $nets]} {incr visited} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        return [list flop $inst]
      }
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getIoType] eq "INPUT"} {
        lappend nets [[$inst getFirstOutput] getNet]
      }
    }
  }
  return {}
}

set flops {}
set unscanned {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  } elseif {[regexp {^DFF} [[$inst getMaster] getName]]} {
    lappend unscanned [$inst getName]
  }
}
set faults {}
if {[llength $unscanned]} {
  lappend faults "[llength $unscanned] flops without scan, first [lindex $unscanned 0]"
}
set lengths {}
set seen [dict create]
for {set chain 0} {$chain < 16} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL"} {
    lappend faults "no port scan_in\[$chain\]"
    continue
  }
  set step [next_on_chain [$scan_in getNet]]
  set length 0
  set clocks {}
  set last ""
  while {[lindex $step 0] eq "flop"} {
    set inst [lindex $step 1]
    if {[dict exists $seen $inst]} {
      lappend faults "[$inst getName] twice on the chains"
      break
    }
    dict set seen $inst $chain
    lappend clocks [clock_port [[$inst findITerm CLK] getNet]]
    incr length
    set last $inst
    set step [next_on_chain [[$inst findITerm QN] getNet]]
  }
  if {$step ne [list port "scan_out\[$chain\]"]} {
    lappend faults "chain $chain ends after $length flops without reaching scan_out\[$chain\]"
  }
  set clocks [lsort -unique $clocks]
  set wanted [expr {$chain == 15 ? "pclk" : "clk"}]
  if {$length && $clocks ne $wanted} {
    lappend faults "chain $chain is clocked by [join $clocks { and }] instead of $wanted"
  }
  if {$last ne ""} {
    set source [driving_flop [[$last findITerm D] getNet]]
    if {[lindex $source 0] eq "port" && [lindex $source 1] in {rst_n presetn}} {
      lappend faults "chain $chain ends on the reset synchronizer stage [$last getName]"
    } elseif {$source ne "" && [lindex $source 0] ne "port" && [clock_port [[$source findITerm CLK] getNet]] ne [lindex $clocks 0]} {
      lappend faults "chain $chain ends on the synchronizer stage [$last getName]"
    }
  }
  lappend lengths $length
}
if {[dict size $seen] != [llength $flops]} {
  lappend faults "[expr {[llength $flops] - [dict size $seen]}] of [llength $flops] scan flops on no chain"
}
set core_lengths [lrange $lengths 0 14]
if {[llength $core_lengths] == 15 && [tcl::mathfunc::min {*}$core_lengths] > 0} {
  set spread [expr {double([tcl::mathfunc::max {*}$core_lengths]) / [tcl::mathfunc::min {*}$core_lengths]}]
  if {$spread > 1.1} {
    lappend faults [format "clk chains differ in length by %.0f%%" [expr {100 * ($spread - 1)}]]
  }
}
report scan_chains [expr {[llength $faults] == 0}] \
  [format "%d chains, lengths %s, %d flops%s" [llength $lengths] [join $lengths /] [llength $flops] \
    [expr {[llength $faults] ? ": [join [lrange $faults 0 4] {; }]" : ""}]]

if {$failures} {
  puts "FLOORPLAN CHECK FAIL: $failures checks failed"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
