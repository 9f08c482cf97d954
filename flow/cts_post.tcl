# Timing after the tree

set block [ord::get_db_block]

# Clock each SRAM clock gate from a buffer of its own, two tree levels above a leaf
# The leaf is the one that clocks the register driving the SRAM's chip enable when the tree reaches it through
# buffers alone, otherwise the nearest; release 1.0 hung its SRAM clock pin on that leaf. Hung on the leaf itself,
# the gate put the SRAM clock one gate delay (60 to 64 ps) after it (run build_01); hung on an upper net with its
# own long wire, it slowed the leaves below that net by up to 87 ps. A BUFx4 of its own on the net two levels
# above the leaf, placed at the buffer that this net drives on the way to the leaf, adds only its input pin to
# that net and drives the wire to the gate; on run build_02's tree this brought the SRAM clocks 30 to 52 ps
# earlier, with no register clock moved by more than 6.3 ps. Where a level above the leaf is not driven by a
# buffer, the tap stays on the highest net reached. A leaf behind another clock gate is never taken.
set sram_tap_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set sram_tap_levels 2
proc tree_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set has_sinks 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|CKINV|INV)} [$master getName]] && [[$iterm getMTerm] getName] eq "A"} {
        set output [[$iterm getInst] getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        set has_sinks 1
      }
    }
    if {$has_sinks} {
      lappend leaves $net
    }
  }
  return $leaves
}
proc driving_register {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "NULL"
    }
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst getFirstInput] getNet]
  }
  return "NULL"
}
set sram_gates [dict create]
dict for {name entry} $::sram_gate_clock_nets {
  lassign $entry sram clock_net
  set gate [$block findInst $name]
  set leaves [tree_leaves [$block findNet $clock_net]]
  if {![llength $leaves]} {
    utl::error FLW 40 "The clock net $clock_net of $name reaches no register"
  }
  set register [driving_register [[$gate findITerm ENA] getNet]]
  if {$register eq "NULL"} {
    utl::error FLW 42 "No register drives the enable of $name"
  }
  set leaf "NULL"
  if {[[$register findITerm CLK] getNet] in $leaves} {
    set leaf [[$register findITerm CLK] getNet]
  } else {
    lassign [$gate getLocation] x y
    set best 1e18
    foreach net $leaves {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      lassign [[$driver getInst] getLocation] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$distance < $best} {
        set best $distance
        set leaf $net
      }
    }
  }
  set tap_net $leaf
  set tap_place [[$leaf getFirstOutput] getInst]
  for {set level 0} {$level < $sram_tap_levels} {incr level} {
    set driver [$tap_net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set tap_place [$driver getInst]
    set tap_net [[$tap_place getFirstInput] getNet]
  }
  set index [dict size $sram_gates]
  set tap [odb::dbInst_create $block $sram_tap_master sram_clock_tap_$index]
  set tap_output [odb::dbNet_create $block sram_clock_tap_net_$index]
  $tap_output setSigType CLOCK
  [$tap findITerm A] connect $tap_net
  [$tap findITerm Y] connect $tap_output
  [$gate findITerm CLK] connect $tap_output
  lassign [$tap_place getLocation] x y
  $tap setLocation $x $y
  $tap setPlacementStatus PLACED
  dict set sram_gates $name [list $sram $register $leaf $tap_net $level]
}

# Report each SRAM clock against its leaf, on propagated clocks
set ::clock_tree_built 1
source $::env(BELAY_SDC)
estimate_parasitics -placement
proc rise_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}
dict for {name entry} $sram_gates {
  lassign $entry sram register leaf tap_net level
  puts [format "SRAM %s: gate %s tapped %d levels above the leaf %s (%.1f ps), on %s, gate clock %.1f ps, SRAM clock %.1f ps, chip-enable register %s at %.1f ps (slow corner, placement estimate)" \
    $sram $name $level [$leaf getName] [rise_arrival [[[$leaf getFirstOutput] getInst] getName]/Y] \
    [$tap_net getName] [rise_arrival $name/CLK] [rise_arrival $sram/clk] [$register getName] \
    [rise_arrival [$register getName]/CLK]]
}

# Balance the gated branches against the free registers and SRAMs, on propagated clocks
source $::env(BELAY_FLOW)/clock_balance.tcl

# Order the scan chains along the balanced tree
source $::env(BELAY_FLOW)/scan_restitch.tcl

# Time against the balanced tree, with port budgets from the mean clock arrival
source $::env(BELAY_SDC)
estimate_parasitics -placement

# Repair slew and capacitance with the margins in SLEW_MARGIN and CAP_MARGIN
# The flow's tree stage has no repair_design of its own, and the re-stitched shift paths give some flop outputs
# a long branch, so the nets are repaired here ahead of the timing repair.
repair_design_helper

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
