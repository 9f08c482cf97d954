# Timing after the tree

set block [ord::get_db_block]

# Hang each SRAM clock pin on a leaf net of the tree that its clock net now roots
# The leaf that clocks the register driving the SRAM's chip enable is taken when the tree reaches it through
# buffers alone, so that the SRAM and its input registers see one clock arrival; otherwise the nearest leaf.
# A leaf behind a clock gate is never taken, since that would gate the SRAM.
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
dict for {name clock_net} $::sram_clock_nets {
  set inst [$block findInst $name]
  set leaves [tree_leaves [$block findNet $clock_net]]
  if {![llength $leaves]} {
    utl::error FLW 40 "The clock net $clock_net of $name reaches no register"
  }
  set register [driving_register [[$inst findITerm ce_in] getNet]]
  set leaf "NULL"
  if {$register ne "NULL" && [[$register findITerm CLK] getNet] in $leaves} {
    set leaf [[$register findITerm CLK] getNet]
  } else {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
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
  [$inst findITerm clk] connect $leaf
  puts "SRAM $name clocked from [$leaf getName]"
}

# Balance the gated branches against the free registers and SRAMs, on propagated clocks
set ::clock_tree_built 1
source $::env(BELAY_SDC)
estimate_parasitics -placement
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
