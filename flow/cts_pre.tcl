# SRAM clocks before the tree

# Each SRAM takes its clock through a clock gate of its own (the SRAM wrapper's u_clock_gate). Take those gates'
# clock pins off the clock net, so that the tree builder neither gives the SRAMs a macro tree of their own,
# which clocks them well ahead of their registers, nor balances the gates as ordinary sinks. cts_post.tcl
# clocks each gate from a buffer of its own on the register tree, two levels above the leaf of the register
# that drives its SRAM's chip enable.
set block [ord::get_db_block]
set ::sram_gate_clock_nets [dict create]
set sram_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set sram_gate_gap [expr {int(2.5 * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set driver [[[$inst findITerm clk] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 41 "The clock pin of SRAM [$inst getName] is not driven by a clock gate"
  }
  set gate [$driver getInst]
  set clock_pin [$gate findITerm CLK]
  dict set ::sram_gate_clock_nets [$gate getName] [list [$inst getName] [[$clock_pin getNet] getName]]
  $clock_pin disconnect

  # Drive the SRAM clock pin (25 fF) from a stronger gate placed beside it, outside the macro's halo
  # Synthesis maps every clock_gate to ICGx1, which took about 150 ps to this pin from where placement left it.
  $gate swapMaster $sram_gate_master
  set pin_box [[$inst findITerm clk] getBBox]
  set macro_box [$inst getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
    set gate_x [expr {[$macro_box xMin] - $sram_gate_gap - [$sram_gate_master getWidth]}]
  } else {
    set gate_x [expr {[$macro_box xMax] + $sram_gate_gap}]
  }
  $gate setLocation $gate_x $pin_y
  $gate setPlacementStatus PLACED
}
puts "Clock pins of [dict size $::sram_gate_clock_nets] SRAM clock gates taken off the clock net, gates sized to\
  [$sram_gate_master getName] and placed beside their SRAM clock pins"

# Gather the tone ingest's input registers beside their clock gate
source $::env(BELAY_FLOW)/ingest_move.tcl

# Clock gates spread over the core

# A gate whose registers lie far apart gets a subtree up to 200 ps deep, with long wires at its leaves. Split
# such a gate by location into clones, each clocking the registers of one tile, so that every gated subtree
# stays local and the balancing after the tree has little to make up.
# A gate whose enable comes from an input port through a few gates is kept whole, where placement put it
# near its enable's logic. Its clones would stand up to 270 um from the port, and the enable's wire to them
# does not fit in what the port's input delay and the gate's early clock leave of the period (run
# closure_01: tone_valid to a clone of u_tone_ingest.u_input_gate, -107 ps after the tree).
proc enable_port {net depth} {
  if {$net eq "NULL" || $depth > 64} {
    return ""
  }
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
  if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} {
    return ""
  }

  # Count logic levels only, since placement and repair buffer the enable's wire
  set step [expr {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] ? 1 : 16}]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set port [enable_port [$iterm getNet] [expr {$depth + $step}]]
      if {$port ne ""} {
        return $port
      }
    }
  }
  return ""
}

set ::port_enabled_gates {}
set clone_tile_um [expr {[info exists ::env(GATE_TILE_UM)] ? $::env(GATE_TILE_UM) : 40.0}]
set dbu [$block getDbUnitsPerMicron]
set tile [expr {int($clone_tile_um * $dbu)}]
set clones 0
set split 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match ICG* [$master getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }

  # Find the spread of the gate's registers
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] < 2} {
    continue
  }
  set port [enable_port [[$inst findITerm ENA] getNet] 0]
  if {$port ne ""} {
    puts "Clock gate [$inst getName] kept whole: its enable comes from port $port"
    lappend ::port_enabled_gates [$inst getName]
    continue
  }
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set x_min [tcl::mathfunc::min {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set columns [expr {int(ceil(double([tcl::mathfunc::max {*}$xs] - $x_min + 1) / $tile))}]
  set rows [expr {int(ceil(double([tcl::mathfunc::max {*}$ys] - $y_min + 1) / $tile))}]
  if {$columns * $rows == 1} {
    continue
  }

  # Sort the registers into tiles
  set tiles [dict create]
  foreach iterm $sinks x $xs y $ys {
    dict lappend tiles [list [expr {($x - $x_min) / $tile}] [expr {($y - $y_min) / $tile}]] [list $iterm $x $y]
  }
  if {[dict size $tiles] == 1} {
    continue
  }

  # Keep the largest tile on the gate, and give each other tile a clone beside its registers
  set largest ""
  dict for {key members} $tiles {
    if {$largest eq "" || [llength $members] > [llength [dict get $tiles $largest]]} {
      set largest $key
    }
  }
  set index 0
  dict for {key members} $tiles {
    set x_sum 0
    set y_sum 0
    foreach member $members {
      lassign $member iterm x y
      incr x_sum $x
      incr y_sum $y
    }
    set x_mean [expr {$x_sum / [llength $members]}]
    set y_mean [expr {$y_sum / [llength $members]}]
    if {$key eq $largest} {
      $inst setLocation $x_mean $y_mean
      continue
    }
    incr index
    set clone [odb::dbInst_create $block $master "[$inst getName]_clone_$index"]
    foreach pin_name {CLK ENA SE} {
      [$clone findITerm $pin_name] connect [[$inst findITerm $pin_name] getNet]
    }
    set net [odb::dbNet_create $block "[$gated getName]_clone_$index"]
    [$clone findITerm GCLK] connect $net
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $net
    }
    $clone setLocation $x_mean $y_mean
    $clone setPlacementStatus PLACED
    incr clones
  }
  incr split
}
global_connect
puts "Clock gates split by location: $split, into $clones clones"
