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
proc read_base_extraction {} {
  foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $::env(ECO_SOURCE_DIR)/6_final.spef
  }
}
read_base_extraction
source $::env(BELAY_FLOW)/clock_arrivals.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set results $::env(RESULTS_DIR)

# Give the worst slack and the total negative slack of a corner's setup (max) or hold (min) checks. They
# are taken from the paths: after a few hundred swaps sta::worst_slack read -1013 ps while every path met.
proc corner_slack {corner delay} {
  set worst {}
  foreach path_end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
    lappend worst [get_property $path_end slack]
  }
  set total 0.0
  foreach path_end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $path_end slack]}]
  }
  return [list [tcl::mathfunc::min {*}$worst] $total]
}

# Report slack at each corner, and the peak memory so far
proc report_eco {stage} {
  foreach corner $::env(CORNERS) {
    puts [format "eco: %s %s setup WNS %.1f TNS %.1f hold WNS %.1f TNS %.1f" $stage $corner \
      {*}[corner_slack $corner max] {*}[corner_slack $corner min]]
  }
  puts "eco: $stage [string trim [exec grep VmHWM /proc/[pid]/status]]"
}

report_eco before

# Record every clock sink's arrival and every endpoint that misses, for the checks after the route
set arrivals_before [dict create]
foreach corner $::env(CORNERS) {
  dict set arrivals_before $corner [write_clock_arrivals $corner $results/eco_arrivals_before_$corner.csv \
    $results/eco_srams_before_$corner.csv]
}
set handle [open $results/eco_misses_before.txt w]
foreach corner $::env(CORNERS) {
  foreach delay {max min} {
    foreach path_end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
                        -endpoint_path_count 1 -slack_max 0] {
      puts $handle "$corner $delay [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]"
    }
  }
}
close $handle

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

# Give a master's name without its Vt flavour, which names its footprint
proc footprint {master_name} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master_name {} base
  return $base
}

# Swap a cell one Vt flavour faster (R to L to SL) or slower, keeping its footprint
proc swap_vt {inst direction} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [[$inst getMaster] getName] - base flavour]} {
    return 0
  }
  set steps [dict get {faster {R L L SL} slower {SL L L R}} $direction]
  if {![dict exists $steps $flavour]} {
    return 0
  }
  set master [[ord::get_db] findMaster $base[dict get $steps $flavour]]
  if {$master eq "NULL"} {
    return 0
  }
  $inst swapMaster $master
  return 1
}

# Report how many paths a pass picked and their slack range
proc picked_paths {pass path_ends} {
  set slacks [lmap path_end $path_ends {get_property $path_end slack}]
  if {![llength $slacks]} {
    puts "eco: $pass picked no paths"
    return
  }
  puts [format "eco: %s picked %d paths with slack %.2f to %.2f ps" $pass [llength $slacks] \
    [tcl::mathfunc::min {*}$slacks] [tcl::mathfunc::max {*}$slacks]]
}

# List the combinational cells that drive the data pins of some paths, each once with its output pin. The
# paths' pins include their clock network, which stays as the tree stage built it. The list is complete
# before any swap, since a swap followed by a timing query leaves the paths stale.
proc path_cells {path_ends} {
  set cells [dict create]
  foreach path_end $path_ends {
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port] || ![$pin is_driver] || [sta::is_clock $pin]} {
        continue
      }
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
        dict set cells [$inst getName] [list $inst $pin]
      }
    }
  }
  return [dict values $cells]
}

# Take the fill out, and note every cell's master and place, every net's pins and the wired nets
remove_fillers
set pins_before [net_pins $block]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set wired_before [lmap net [$block getNets] {expr {[$net getWire] eq "NULL" ? [continue] : [$net getName]}}]

# Find the clock network by tracing back from every sink through the tree's cells: a clock gate's clock
# input, and every signal input of the buffers and inverters. Each cell is named a sink or a tree cell.
proc clock_network {block sinks} {
  set nets [dict create]
  set cells [dict create]
  set pending {}
  dict for {name entry} $sinks {
    set iterm [sta::sta_to_db_pin [lindex $entry 1]]
    dict set cells [[$iterm getInst] getName] sink
    lappend pending [$iterm getNet]
  }
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }]]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [dict exists $cells [[$driver getInst] getName]]} {
      continue
    }
    set inst [$driver getInst]
    dict set cells [$inst getName] tree
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm CLK] getNet]
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pending [$iterm getNet]
      }
    }
  }
  return [list $nets $cells]
}
lassign [clock_network $block [clock_sinks]] clock_nets clock_cells
puts "eco: clock network of [dict size $clock_nets] nets and [dict size $clock_cells] cells, sinks included"

# Speed up by one flavour the driver of each pin whose slew at any corner lies within ECO_SLEW_MARGIN
# percent of its limit. A faster flavour drives a sharper edge into the same wire. The hold pass below
# leaves these drivers alone. A clock driver is left to the tree stage, since a faster one would move the
# arrivals that hold was repaired against.
set rejected [dict create]
set slew_sped 0
set clock_slews {}
sta::redirect_string_begin
report_check_types -max_slew -max_count 10000
set report [sta::redirect_string_end]
foreach line [split $report \n] {
  if {![regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line - pin_name limit slew]} {
    continue
  }
  if {$limit <= 0 || $slew <= $limit * (1 - $::env(ECO_SLEW_MARGIN) / 100.0)} {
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
  if {[dict exists $clock_nets [$net getName]]} {
    lappend clock_slews $pin_name
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && ![dict exists $rejected [$inst getName]] && [swap_vt $inst faster]} {
      dict set rejected [$inst getName] 1
      incr slew_sped
    }
  }
}
puts "eco: slew pass sped up $slew_sped drivers; [llength $clock_slews] pins on clock nets are left to the\
  tree stage: [lrange $clock_slews 0 9]"

# Speed up by one flavour every combinational cell on each path within ECO_SETUP_MARGIN of setup. The
# swaps keep the nets' extracted parasitics.
for {set pass 1} {$pass <= 3} {incr pass} {
  set sped 0
  set path_ends [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 \
                   -slack_max $::env(ECO_SETUP_MARGIN)]
  picked_paths "setup pass $pass" $path_ends
  foreach cell [path_cells $path_ends] {
    set inst [lindex $cell 0]
    if {[swap_vt $inst faster]} {
      dict set rejected [$inst getName] 1
      incr sped
    }
  }
  puts "eco: setup pass $pass sped up $sped cells"
  if {$sped == 0} {
    break
  }
}

# Slow down by one flavour the cells on each path within ECO_HOLD_MARGIN of hold, where setup through the
# cell keeps its own margin. find_timing_paths takes its slack in the session's unit, ps.
for {set pass 1} {$pass <= 2} {incr pass} {
  set slowed 0
  set path_ends [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
                   -slack_max $::env(ECO_HOLD_MARGIN)]
  picked_paths "hold pass $pass" $path_ends
  foreach cell [path_cells $path_ends] {
    lassign $cell inst pin
    if {[dict exists $rejected [$inst getName]]} {
      continue
    }
    set master [$inst getMaster]
    if {![swap_vt $inst slower]} {
      continue
    }
    if {[get_property $pin slack_max] < $::env(ECO_SETUP_MARGIN)} {
      $inst swapMaster $master
      dict set rejected [$inst getName] 1
    } else {
      incr slowed
    }
  }
  puts "eco: hold pass $pass slowed $slowed cells"
  if {$slowed == 0} {
    break
  }
}

# Count the cells swapped, and judge the round at the ECO's margins
set swapped 0
set swapped_masters [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  dict set swapped_masters [$inst getName] $master
  if {[lindex [dict get $cells_before [$inst getName]] 0] ne $master} {
    incr swapped
  }
}
set slew [slew_misses $::env(ECO_SLEW_MARGIN)]
puts "eco: Vt swaps $swapped cells, $slew slew misses within $::env(ECO_SLEW_MARGIN)%"
report_eco vt_swapped
set unmet [expr {$slew > 0}]
foreach corner $::env(CORNERS) {
  if {[lindex [corner_slack $corner max] 0] < $::env(ECO_SETUP_MARGIN)
      || [lindex [corner_slack $corner min] 0] < $::env(ECO_HOLD_MARGIN)} {
    set unmet 1
  }
}

# Split each clock net whose register clock pins have a slew over ECO_CLOCK_SLEW_PS at any corner: a new
# buffer, half way between the net's driver and those pins, drives them. The specification's clock slew
# limit holds at TT, and the slow corner's slew is the larger. On run build_05's layout a leaf buffer 60 um
# from its flops gave them 62.9 ps at TT, of which 46 ps came from the wire; a stronger driver took off 3 ps.
# These are the only clock nets that the ECO changes: their sinks' arrivals are reported and left out of the
# arrival checks. The split comes after the Vt passes, since report_check_types stopped with 'invalid
# command name "sws"' after insert_buffer, and the repair below then always runs, with the split's new
# arrivals.
set clock_split_nets {}
set clock_split_sinks {}
set over [dict create]
dict for {name entry} [clock_sinks] {
  lassign $entry kind pin
  if {$kind ne "register"} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew > $::env(ECO_CLOCK_SLEW_PS)} {
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend over [[$iterm getNet] getName] [list $iterm $slew]
  }
}
set split_index 0
dict for {net_name entries} $over {
  set net [$block findNet $net_name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "eco: clock slew split failed: net $net_name has no driving cell pin"
  }
  lassign [$driver getAvgXY] - driver_x driver_y
  set sum_x 0
  set sum_y 0
  set loads {}
  foreach entry $entries {
    lassign $entry iterm slew
    lassign [$iterm getAvgXY] - x y
    incr sum_x $x
    incr sum_y $y
    lappend loads [get_pins [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]]
    puts [format "eco: clock slew %.1f ps at %s/%s on net %s" $slew [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] $net_name]
  }
  set count [llength $entries]
  set micron [[$block getTech] getDbUnitsPerMicron]
  set x [expr {($driver_x + $sum_x / double($count)) / 2.0 / $micron}]
  set y [expr {($driver_y + $sum_y / double($count)) / 2.0 / $micron}]
  set buffer_name eco_clock_split_$split_index
  set new_net_name eco_clock_split_net_$split_index
  incr split_index
  log_cmd insert_buffer -buffer_cell $::env(ECO_CLOCK_BUFFER) -load_pins $loads -location [list $x $y] \
    -buffer_name $buffer_name -net_name $new_net_name
  # insert_buffer may append a number to the names given; the new buffer is the pins' new driver
  set new_net [[lindex $entries 0 0] getNet]
  set new_driver [$new_net getFirstOutput]
  if {$new_net eq "NULL" || $new_net eq $net || $new_driver eq "NULL"
      || [dict exists $cells_before [[$new_driver getInst] getName]]
      || [[[$new_driver getInst] getMaster] getName] ne $::env(ECO_CLOCK_BUFFER)} {
    error "eco: clock slew split failed: insert_buffer gave the pins of net $net_name no new buffer"
  }
  set buffer_name [[$new_driver getInst] getName]
  set new_net_name [$new_net getName]
  lappend clock_split_nets $net_name $new_net_name
  # Name the pins as the timing session does, without the database's escapes, as the arrival files do
  foreach iterm [concat [$net getITerms] [$new_net getITerms]] {
    lappend clock_split_sinks [string map {\\ ""} [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]]
  }
  puts [format "eco: clock slew split of net %s: %s at (%.2f, %.2f) um drives %d register clock pins on net %s" \
    $net_name $buffer_name $x $y $count $new_net_name]
}
set clock_split_sinks [lsort -unique $clock_split_sinks]
set handle [open $results/eco_clock_split_sinks.txt w]
foreach name $clock_split_sinks {
  puts $handle $name
}
close $handle
puts "eco: clock slew split of [expr {[llength $clock_split_nets] / 2}] nets, [llength $clock_split_sinks]\
  clock pins on them: [lrange $clock_split_sinks 0 9]"
if {[llength $clock_split_nets]} {
  read_base_extraction
  lassign [clock_network $block [clock_sinks]] clock_nets clock_cells
  puts "eco: clock network after the split: [dict size $clock_nets] nets and [dict size $clock_cells] cells"
  report_eco split
  set unmet 1
}

# Repair what the swaps left by new buffers and resizing, with the clock nets and the tree's cells held.
# The sinks are free for the slew and load repair, which stopped with RSZ-3006 when a net to split fed
# scan enables of held flops (run build_03), and a resize of a sink that it makes is undone below. They are
# held through the setup repair and freed for the hold repair, which puts buffers in front of their data
# pins and resizes nothing. Buffers are never removed and no gate is cloned.
set tree_cells [dict keys [dict filter $clock_cells value tree]]
set sink_cells [dict keys [dict filter $clock_cells value sink]]
set repaired_cells {}
set cleared {}
if {$unmet} {
  foreach name [dict keys $clock_nets] {
    [$block findNet $name] setDoNotTouch 1
  }
  foreach name $tree_cells {
    [$block findInst $name] setDoNotTouch 1
  }
  est::set_parasitics_src placement

  # Start the global router's incremental mode, which follows the resizer's cell swaps. Without it the
  # first swap of repair_timing stopped the session in GlobalRouter::addDirtyNet (signal 11); with it the
  # nets of every cell that the resizer swaps lose their wiring, so they are routed again below.
  source $::env(FASTROUTE_TCL)
  source $::env(BELAY_FLOW)/grt_layers.tcl
  log_cmd global_route -start_incremental
  log_cmd repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
  foreach name $sink_cells {
    [$block findInst $name] setDoNotTouch 1
  }
  set repair_args {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose}
  log_cmd repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_passes 20 {*}$repair_args
  foreach name $sink_cells {
    [$block findInst $name] setDoNotTouch 0
  }
  log_cmd repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$repair_args
  foreach name [dict keys $clock_nets] {
    [$block findNet $name] setDoNotTouch 0
  }
  foreach name $tree_cells {
    [$block findInst $name] setDoNotTouch 0
  }
  dict for {name master} $swapped_masters {
    if {[[[$block findInst $name] getMaster] getName] ne $master} {
      lappend repaired_cells $name
    }
  }
  puts "eco: the repair changed the master of [llength $repaired_cells] existing cells: [lrange $repaired_cells 0 9]"

  # Route again every net whose wiring the repair cleared, including nets of moves that it tried and undid
  set cleared [lmap name $wired_before {
    set net [$block findNet $name]
    expr {$net ne "NULL" && [$net getWire] eq "NULL" ? $name : [continue]}
  }]
  puts "eco: the repair cleared the wiring of [llength $cleared] nets: [lrange $cleared 0 9]"

  # Read the base extraction again, since the repair estimated every net on placement
  read_base_extraction
  report_eco repaired
}

# Index the existing cells' spans along each row, for the fit of resized cells
set spans [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]]} {
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
}
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}

# Undo each resize of a clock sink, and each whose wider cell does not fit on free sites at the cell's own
# place
set resized {}
set undone {}
dict for {name entry} $cells_before {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [footprint [lindex $entry 0]] eq [footprint [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set fits [expr {![dict exists $clock_cells $name]}]
  set in_row 0
  foreach span [expr {[dict exists $row_spans [$box yMin]] ? [dict get $row_spans [$box yMin]] : {}}] {
    if {[$box xMin] >= [lindex $span 0] && [$box xMax] <= [lindex $span 1]} {
      set in_row 1
    }
  }
  set fits [expr {$fits && $in_row}]
  foreach span [dict get $spans [$box yMin]] {
    lassign $span x1 x2 other
    if {$other ne $name && $x1 < [$box xMax] && $x2 > [$box xMin]} {
      set fits 0
    }
  }
  if {$fits} {
    lappend resized $name
  } else {
    $inst swapMaster [$db findMaster [dict get $swapped_masters $name]]
    lappend undone $name
  }
}
puts "eco: [llength $resized] cells resized in place, [llength $undone] resizes undone (clock sinks, or no free\
  sites beside the cell): [lrange $undone 0 9]"

# Legalize the new cells around the existing ones, which are locked
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Check that every cell present before keeps its place and orientation
set moved {}
dict for {name entry} $cells_before {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend moved "$name removed"
  } elseif {[list {*}[$inst getLocation] [$inst getOrient]] ne [lrange $entry 1 3]} {
    lappend moved "$name at [$inst getLocation] [$inst getOrient], was [lrange $entry 1 3]"
  }
}
if {[llength $moved]} {
  error "eco: moved-cell check failed, [llength $moved] existing cells moved: [lrange $moved 0 9]"
}
puts "eco: moved-cell check passed: the [dict size $cells_before] cells present before keep their places and\
  orientations"
check_placement

# Check that clock cells and sinks keep their footprints and clock nets their pins
set clock_changes {}
foreach name [dict keys $clock_cells] {
  if {![dict exists $cells_before $name] && [string match eco_clock_split_* $name]} {
    continue
  }
  set master [[[$block findInst $name] getMaster] getName]
  if {[footprint $master] ne [footprint [lindex [dict get $cells_before $name] 0]]} {
    lappend clock_changes "$name now $master"
  }
}
set clock_nets_after [lindex [clock_network $block [clock_sinks]] 0]
dict for {name terms} $clock_nets {
  if {![dict exists $clock_nets_after $name] || [dict get $clock_nets_after $name] ne $terms} {
    lappend clock_changes "net $name"
  }
}
foreach name [dict keys $clock_nets_after] {
  if {![dict exists $clock_nets $name]} {
    lappend clock_changes "new net $name"
  }
}
if {[llength $clock_changes]} {
  error "eco: clock network check failed: [llength $clock_changes] changes: [lrange $clock_changes 0 9]"
}
puts "eco: clock network check passed: no clock cell changed its footprint, no clock net gained or lost a pin\
  after the clock slew split"

# Find the nets whose pins changed shape or place, and the new and resized cells
set pins_after [net_pins $block]
set changed {}
dict for {name terms} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $terms} {
    lappend changed $name
  }
}
foreach name [dict keys $pins_before] {
  if {![dict exists $pins_after $name]} {
    lappend changed $name
  }
}
foreach name $repaired_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend changed [$net getName]
    }
  }
}
set changed [lsort -unique [concat $changed $cleared]]
set new_cells [lmap inst [$block getInsts] {
  expr {[dict exists $cells_before [$inst getName]] ? [continue] : [$inst getName]}
}]
puts "eco: [llength $new_cells] cells added, [llength $resized] resized, [llength $changed] nets changed"
set clock_changed [lmap name $changed {
  expr {[dict exists $clock_nets $name] && $name ni $clock_split_nets ? $name : [continue]}
}]
if {[llength $clock_changed]} {
  error "eco: clock network check failed, [llength $clock_changed] clock nets would be routed again:\
    [lrange $clock_changed 0 9]"
}

# Check that every unchanged net keeps its wiring
set changed_set [dict create]
foreach name $changed {
  dict set changed_set $name 1
}
set lost [lmap name $wired_before {
  set net [$block findNet $name]
  expr {[dict exists $changed_set $name] || ($net ne "NULL" && [$net getWire] ne "NULL") ? [continue] : $name}
}]
if {[llength $lost]} {
  error "eco: wiring check failed, [llength $lost] unchanged nets have lost their wiring: [lrange $lost 0 9]"
}
puts "eco: wiring check passed: every wired net outside the [llength $changed] changed nets keeps its wiring"

# Compare every clock sink's arrival with its arrival before the edit, both on the base extraction
set arrival_misses {}
foreach corner $::env(CORNERS) {
  set arrivals [write_clock_arrivals $corner $results/eco_arrivals_edited_$corner.csv \
    $results/eco_srams_edited_$corner.csv]
  set before_kept [dict get $arrivals_before $corner]
  foreach name $clock_split_sinks {
    if {[dict exists $before_kept $name] && [dict exists $arrivals $name]} {
      puts [format "eco: split clock pin %s at %s: late arrival %.1f ps, was %.1f ps" $name $corner         [lindex [dict get $arrivals $name] 1] [lindex [dict get $before_kept $name] 1]]
    }
    dict unset before_kept $name
    dict unset arrivals $name
  }
  foreach miss [moved_sinks $before_kept $arrivals $::env(ECO_ARRIVAL_TOLERANCE_PS)] {
    lappend arrival_misses "$corner $miss"
  }
}
if {[llength $arrival_misses]} {
  error "eco: clock arrival check failed, [llength $arrival_misses] sink arrivals moved by more than\
    $::env(ECO_ARRIVAL_TOLERANCE_PS) ps: [lrange $arrival_misses 0 9]"
}
puts "eco: clock arrival check passed before routing: no sink moved by more than $::env(ECO_ARRIVAL_TOLERANCE_PS) ps,\
  outside the [llength $clock_split_sinks] clock pins of the split nets"
report_eco edited

if {[env_var_equals ECO_CHECK_ONLY 1]} {
  puts "eco: checks passed; ECO_CHECK_ONLY is set, so nothing is routed or written"
  exit
}

# Clear the changed nets' wires and write the edit for the route session, as a database, and as DEF for the
# patch rectangles of the routed nets
foreach name $changed {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_connect
write_db $results/5_4_eco_edit.odb
write_def $results/5_4_eco_edit.def
write_sdc -no_timestamp $results/6_1_fill.sdc
foreach {file names} [list 5_4_eco_changed.txt $changed 5_4_eco_cells.txt [concat $new_cells $resized]] {
  set handle [open $results/$file w]
  puts $handle [join $names \n]
  close $handle
}
report_eco written
