# Supply feed points for the IR drop check

# Models a flip-chip bump array of BUMP_PITCH_UM over the block, VDD and VSS on alternate sites in a
# checkerboard. Each bump lands on the nearest M9 strap of its net, at the bump's position along the strap.
# Prints the [power] sources lines of signoff/belay_ssd.toml.
read_db $::env(SOURCES_ODB)
set pitch [expr {[info exists ::env(BUMP_PITCH_UM)] ? $::env(BUMP_PITCH_UM) : 50.0}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

# Collect the M9 straps of each net
set straps [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ne "M9"} {
        continue
      }
      dict lappend straps $net_name [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
  if {![llength [dict get $straps $net_name]]} {
    puts "bump_sources: no M9 strap on $net_name"
    exit 1
  }
}

# Place the bumps and land each on its net's nearest strap
set columns [expr {max(1, int(floor($width / $pitch)))}]
set rows [expr {max(1, int(floor($height / $pitch)))}]
set x_step [expr {$width / $columns}]
set y_step [expr {$height / $rows}]
set points [dict create VDD {} VSS {}]
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set net_name [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set x [expr {($column + 0.5) * $x_step}]
    set y [expr {($row + 0.5) * $y_step}]
    set best 1e9
    set point {}
    foreach strap [dict get $straps $net_name] {
      lassign $strap x0 y0 x1 y1
      # Take the strap's centre line across it and the bump's position along it
      if {$x1 - $x0 < $y1 - $y0} {
        set px [expr {($x0 + $x1) / 2.0}]
        set py [expr {min(max($y, $y0), $y1)}]
      } else {
        set px [expr {min(max($x, $x0), $x1)}]
        set py [expr {($y0 + $y1) / 2.0}]
      }
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$distance < $best} {
        set best $distance
        set point [list $px $py]
      }
    }
    dict lappend points $net_name $point
  }
}

# Print the configuration lines
foreach net_name {VDD VSS} {
  set entries {}
  foreach point [dict get $points $net_name] {
    lappend entries [format {["M9", %.3f, %.3f]} {*}$point]
  }
  puts "sources.$net_name = \[[join $entries {, }]\]"
}
