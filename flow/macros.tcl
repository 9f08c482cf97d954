# Macro placement, halos and fences

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set row [lindex [$block getRows] 0]
set row_height [expr {[[$row getSite] getHeight] / double($dbu)}]
set site_width [expr {[[$row getSite] getWidth] / double($dbu)}]

set halo $::env(MACRO_HALO_UM)
set band [expr {$core_y0 + $::env(BUS_BAND_UM)}]
set channel $::env(SRAM_CHANNEL_UM)
set ingest $::env(INGEST_STRIP_UM)

# Snap a coordinate to the site or row grid from the core origin
proc snap {value origin pitch direction} {
  set steps [expr {($value - $origin) / $pitch}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {$origin + $steps * $pitch}]
}

# Find the SRAMs by master, then the tone banks and the estimate bank by name
set tone_banks [dict create]
set estimate_bank ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fakeram_256x64 [$master getName]]} {
    continue
  }
  set name [$inst getName]
  if {[string match *estimate* $name]} {
    set estimate_bank $inst
  } elseif {[regexp {bank([0-7])\D} $name -> index]} {
    dict set tone_banks $index $inst
  } else {
    utl::error FLW 10 "SRAM $name is neither a tone bank nor the estimate bank"
  }
}
if {[dict size $tone_banks] != 8 || $estimate_bank eq ""} {
  utl::error FLW 11 "Expected eight tone banks and an estimate bank, found [dict size $tone_banks] and '$estimate_bank'"
}
set macro_width [expr {[[$estimate_bank getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[$estimate_bank getMaster] getHeight] / double($dbu)}]

# Place the tone banks in two columns of two facing pairs against the north edge
# Each pair (b, b+4) faces its channel: bank b in MY has its pins on its east side, bank b+4 in R0 on its west side.
# Column 0 holds pairs 1 over 0, column 1 pairs 3 over 2. Macros that stand back to back, or one above the
# other, are two halos apart, so that no row is left between them.
set upper_y [snap [expr {$core_y1 - $macro_height}] $core_y0 $row_height down]
set lower_y [snap [expr {$upper_y - 2 * $halo - $macro_height}] $core_y0 $row_height down]
if {$lower_y < $band + $halo} {
  utl::error FLW 12 "The tone banks do not fit above the bus band: core height [expr {$core_y1 - $core_y0}] um"
}
set pair_width [expr {2 * $macro_width + $channel}]
foreach column {0 1} {
  set west_x [snap [expr {$core_x0 + $ingest + $column * ($pair_width + 2 * $halo)}] $core_x0 $site_width up]
  set east_x [snap [expr {$west_x + $macro_width + $channel}] $core_x0 $site_width up]
  foreach level {0 1} y [list $lower_y $upper_y] {
    set pair [expr {2 * $column + $level}]
    place_macro -macro_name [[dict get $tone_banks $pair] getName] -location [list $west_x $y] -orientation MY
    place_macro -macro_name [[dict get $tone_banks [expr {$pair + 4}]] getName] -location [list $east_x $y] -orientation R0
  }
}

# Place the estimate bank at the east edge above the bus band, pins facing west
set estimate_x [snap [expr {$core_x1 - $macro_width}] $core_x0 $site_width down]
set estimate_y [snap [expr {$band + $halo}] $core_y0 $row_height up]
if {$estimate_x - $east_x - $macro_width < ($core_x1 - $core_x0) / 3.0} {
  utl::error FLW 15 "Less than a third of the core width is left for the lanes between the tone banks and the estimate bank"
}
place_macro -macro_name [$estimate_bank getName] -location [list $estimate_x $estimate_y] -orientation R0

# Give every SRAM its halo
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst [concat [dict values $tone_banks] $estimate_bank] {
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}

# Check that no narrow strip of rows is left between the SRAMs or between an SRAM and the core edge or band
# Gaps between the SRAMs are two halos wide, so their rows are cut. Soft blockages are not used, because the
# global placer counts their area as fixed area inside every fence (GPL-0302) and then diverges (GPL-0305).
set boxes {}
foreach inst [concat [dict values $tone_banks] $estimate_bank] {
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
foreach box $boxes {
  lassign $box x0 y0 x1 y1
  set west [expr {$x0 - $core_x0 - $halo}]
  set east [expr {$core_x1 - $x1 - $halo}]
  set south [expr {$y0 - $band - $halo}]
  set north [expr {$core_y1 - $y1 - $halo}]
  foreach other $boxes {
    lassign $other ox0 oy0 ox1 oy1
    if {$other eq $box} {
      continue
    }
    if {$oy0 < $y1 && $oy1 > $y0} {
      if {$ox1 <= $x0} { set west [expr {min($west, $x0 - $ox1 - 2 * $halo)}] }
      if {$ox0 >= $x1} { set east [expr {min($east, $ox0 - $x1 - 2 * $halo)}] }
    }
    if {$ox0 < $x1 && $ox1 > $x0} {
      if {$oy1 <= $y0} { set south [expr {min($south, $y0 - $oy1 - 2 * $halo)}] }
      if {$oy0 >= $y1} { set north [expr {min($north, $oy0 - $y1 - 2 * $halo)}] }
    }
  }
  foreach side {west east south north} {
    set gap [set $side]
    if {$gap >= $row_height && $gap < $::env(NARROW_GAP_UM)} {
      utl::error FLW 14 [format "A strip of rows %.2f um wide is left %s of the SRAM at (%.2f, %.2f)" $gap $side $x0 $y0]
    }
  }
}

# Fence the two symbol bus stages in the bus band at a third and two thirds of the width
# A stage is told by its ports through buffers and inverters: stage 1 registers the bus inputs, stage 2
# drives the bus outputs.
proc small_cell {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}
proc fanin_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 4} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![small_cell [$driver getInst]]} {
      return ""
    }
    set net [[[$driver getInst] getFirstInput] getNet]
  }
  return ""
}
proc fanout_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 4} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set next "NULL"
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [small_cell [$load getInst]]} {
        set next [[$load getInst] getFirstOutput]
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# Sort the pipe's registers into the two stages
set stages {1 {} 2 {}}
set gates {}
foreach inst [$block getInsts] {
  if {![string match *symbol_bus* [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    lappend gates $inst
    continue
  }
  set data [$inst findITerm D]
  set output [$inst findITerm QN]
  if {$data eq "NULL" || $output eq "NULL"} {
    continue
  }
  if {[string match bus_in_* [fanin_port $data]]} {
    dict lappend stages 1 $inst
  } elseif {[string match bus_out_* [fanout_port $output]]} {
    dict lappend stages 2 $inst
  }
}

# Put each stage's clock gate with the registers that it clocks
foreach gate $gates {
  set clock_net [[$gate findITerm GCLK] getNet]
  foreach stage {1 2} {
    foreach inst [dict get $stages $stage] {
      if {[[$inst findITerm CLK] getNet] eq $clock_net} {
        dict lappend stages $stage $gate
        break
      }
    }
  }
}

# Size each fence for its cells and make it exclusive
set fence_height [expr {$::env(BUS_BAND_UM) - $halo}]
foreach stage {1 2} {
  # Take each cell once, in the order of its name: sorting the handles would order them by address, which
  # changes from run to run, and with it the group's member order and the summed area
  set by_name [dict create]
  foreach inst [dict get $stages $stage] {
    dict set by_name [$inst getName] $inst
  }
  set members {}
  foreach name [lsort [dict keys $by_name]] {
    lappend members [dict get $by_name $name]
  }
  if {[llength $members] < 257} {
    utl::error FLW 13 "Bus stage $stage has [llength $members] cells, fewer than its 257 registers"
  }
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  set fence_width [expr {$area / ($::env(BUS_FENCE_DENSITY) * $fence_height)}]
  set centre [expr {$core_x0 + $stage * ($core_x1 - $core_x0) / 3.0}]
  set x0 [snap [expr {$centre - $fence_width / 2}] $core_x0 $site_width down]
  set x1 [snap [expr {$centre + $fence_width / 2}] $core_x0 $site_width up]
  set y1 [snap [expr {$core_y0 + $fence_height}] $core_y0 $row_height down]
  set region [odb::dbRegion_create $block bus_stage$stage]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($core_y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region bus_stage$stage]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "Bus stage %d: %d cells, %.1f um2, fenced at x %.2f to %.2f um, y %.2f to %.2f um" \
    $stage [llength $members] $area $x0 $x1 $core_y0 $y1]
}
