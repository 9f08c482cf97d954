# Static IR drop estimate

foreach name {IR_ODB IR_POWER} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL  input  $name is not set or names no file"
    exit 1
  }
}
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set supply [setting IR_SUPPLY 0.7]
set out_dir [setting IR_OUT .]
file mkdir $out_dir

read_db $::env(IR_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
puts "Database: $::env(IR_ODB)"

# Rebuild the grid from a candidate script
# Signal wires are removed first because pdngen takes them as obstructions and would drop straps and
# vias that the routed design never had to share. They carry no supply current.
set pdn_tcl [setting IR_PDN_TCL ""]
if {$pdn_tcl ne ""} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
      }
      foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
          odb::dbBPin_destroy $pin
        }
      }
    } elseif {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "Grid: rebuilt with $pdn_tcl"
  source $pdn_tcl
  pdngen
} else {
  puts "Grid: as in the database"
}

# Set the sign-off resistances
# Per square for wires and per cut for vias. The database's own M8 and M9 values are lower.
set ohms {
  M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
  M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3 Pad 0.401
}
# Make the listed layers nearly ideal, to split the drop between layers
set ideal [setting IR_IDEAL_LAYERS ""]
foreach {layer value} $ohms {
  if {$layer in $ideal} {
    set value 1e-5
  }
  [$tech findLayer $layer] setResistance $value
}
if {$ideal ne ""} {
  puts "Ideal layers: $ideal"
}

# Read each instance's power
# IR_MACRO_ADD_MW is added to each macro's listed power (signoff_02 added 3 mW an SRAM)
set macro_add [setting IR_MACRO_ADD_MW 0]
set watts [dict create]
set power_file [open $::env(IR_POWER)]
gets $power_file header
while {[gets $power_file line] >= 0} {
  set fields [split $line \t]
  dict set watts [lindex $fields 0] [lindex $fields 5]
}
close $power_file
set matched 0
set total 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $watts $name]} {
    continue
  }
  set power [dict get $watts $name]
  if {[[$inst getMaster] isBlock]} {
    set power [expr {$power + $macro_add * 1e-3}]
  }
  psm::set_inst_power $inst [sta::cmd_scene] $power
  set total [expr {$total + $power}]
  incr matched
}
puts [format "Power: %.2f mW on %d instances of %d listed, %s mW added to each macro" [expr {$total * 1e3}] \
  $matched [dict size $watts] $macro_add]

# Read the feed points
set sources [dict create]
set sources_file [setting IR_SOURCES ""]
if {$sources_file ne ""} {
  set stream [open $sources_file]
  while {[gets $stream line] >= 0} {
    if {![regexp {^\s*sources\.(\w+)\s*=\s*(.*)$} $line -> net_name list]} {
      continue
    }
    foreach {all layer x y} [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $list] {
      dict lappend sources $net_name [list $layer $x $y]
    }
  }
  close $stream
  puts "Sources: $sources_file"
} else {
  puts "Sources: the nets' own pins"
}

# Set the rail voltages
foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage $supply
  } elseif {[$net getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage 0
  }
}

# Turn a point on a wire into a square of the wire's width
proc source_box {net layer_name x y} {
  global dbu
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      if {$px < [$box xMin] || $px > [$box xMax] || $py < [$box yMin] || $py > [$box yMax]} {
        continue
      }
      set half [expr {min([$box getDX], [$box getDY]) / 2}]
      return [list [expr {max($px - $half, [$box xMin])}] [expr {max($py - $half, [$box yMin])}] \
        [expr {min($px + $half, [$box xMax])}] [expr {min($py + $half, [$box yMax])}]]
    }
  }
  return {}
}

# Solve each net
set nets [setting IR_NETS "VDD VSS"]
foreach net_name $nets {
  set net [$block findNet $net_name]
  if {[dict exists $sources $net_name]} {
    # Keep the net's pins as plain wires and make the feed points its only pins
    set swire [odb::dbSWire_create $net ROUTED]
    foreach port [$net getBTerms] {
      foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
          odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $pin
      }
    }
    set port [lindex [$net getBTerms] 0]
    if {$port eq ""} {
      set port [odb::dbBTerm_create $net ${net_name}_feed]
    }
    set pin [odb::dbBPin_create $port]
    set placed 0
    foreach point [dict get $sources $net_name] {
      lassign $point layer_name x y
      set box [source_box $net $layer_name $x $y]
      if {$box eq ""} {
        puts "FAIL  source  $net_name $layer_name $x $y is on no wire of the net"
        exit 1
      }
      odb::dbBox_create $pin [$tech findLayer $layer_name] {*}$box
      incr placed
    }
    $pin setPlacementStatus FIRM
    puts "$net_name: $placed feed points"
  }
  set voltage_file [file join $out_dir $net_name.voltage.csv]
  set current_file [file join $out_dir $net_name.current.csv]
  if {[setting IR_CURRENTS 0]} {
    analyze_power_grid -net $net_name -voltage_file $voltage_file -enable_em -em_outfile $current_file
  } else {
    analyze_power_grid -net $net_name -voltage_file $voltage_file
  }

  # Summarize the cell pins' drop
  set stream [open $voltage_file]
  gets $stream header
  set drops {}
  set worst -1
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] inst_name terminal layer_name x y voltage
    set drop [expr {[$net getSigType] eq "GROUND" ? $voltage : $supply - $voltage}]
    lappend drops $drop
    if {$drop > $worst} {
      set worst $drop
      set worst_at "$inst_name ($x, $y)"
    }
  }
  close $stream
  set drops [lsort -real $drops]
  set median [lindex $drops [expr {[llength $drops] / 2}]]
  puts [format "RESULT %s worst %.1f mV %.2f%% median %.1f mV %.2f%% at %s" $net_name [expr {$worst * 1e3}] \
    [expr {100.0 * $worst / $supply}] [expr {$median * 1e3}] [expr {100.0 * $median / $supply}] $worst_at]
}
