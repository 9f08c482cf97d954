# Supply feed points for the IR drop check

# Models the parent's flip-chip bumps: a square array of BUMP_PITCH_UM centred on the die, VDD and VSS on
# alternate sites in a checkerboard, each with a square pad of BUMP_PAD_UM above M9. A pad feeds every M9
# strap of its own net whose centre line lies under it, along the whole length under the pad.
# Prints the [power] sources lines of signoff/belay_ssd.toml.
read_db $::env(SOURCES_ODB)
set pitch [expr {[info exists ::env(BUMP_PITCH_UM)] ? $::env(BUMP_PITCH_UM) : 50.0}]
set pad [expr {[info exists ::env(BUMP_PAD_UM)] ? $::env(BUMP_PAD_UM) : 16.0}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set height [expr {double([$die yMax] - [$die yMin]) / $dbu}]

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

# Centre the bump array on the die, keeping every pad over it
set columns [expr {int(floor(($width - $pad) / $pitch)) + 1}]
set rows [expr {int(floor(($height - $pad) / $pitch)) + 1}]
if {$columns < 1 || $rows < 1} {
  puts "bump_sources: a $pad um pad does not fit on the die"
  exit 1
}
set x_first [expr {double([$die xMin]) / $dbu + ($width - ($columns - 1) * $pitch) / 2.0}]
set y_first [expr {double([$die yMin]) / $dbu + ($height - ($rows - 1) * $pitch) / 2.0}]
puts "# $columns by $rows bumps at $pitch um, $pad um pads, first at ([format %.3f $x_first], [format %.3f $y_first])"

# Feed each strap under a pad along its length under the pad
# A source point stands for a square of the strap's width, so the points are spaced by that width.
set points [dict create VDD {} VSS {}]
set bumps [dict create VDD 0 VSS 0]
set fed [dict create VDD 0 VSS 0]
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set net_name [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set x [expr {$x_first + $column * $pitch}]
    set y [expr {$y_first + $row * $pitch}]
    set pad_x0 [expr {$x - $pad / 2.0}]
    set pad_x1 [expr {$x + $pad / 2.0}]
    set pad_y0 [expr {$y - $pad / 2.0}]
    set pad_y1 [expr {$y + $pad / 2.0}]
    dict incr bumps $net_name
    set under 0
    foreach strap [dict get $straps $net_name] {
      lassign $strap x0 y0 x1 y1
      if {$x1 - $x0 < $y1 - $y0} {
        set centre [expr {($x0 + $x1) / 2.0}]
        set strap_width [expr {$x1 - $x0}]
        set across_min $pad_x0
        set across_max $pad_x1
        set along_min [expr {max($pad_y0, $y0)}]
        set along_max [expr {min($pad_y1, $y1)}]
      } else {
        set centre [expr {($y0 + $y1) / 2.0}]
        set strap_width [expr {$y1 - $y0}]
        set across_min $pad_y0
        set across_max $pad_y1
        set along_min [expr {max($pad_x0, $x0)}]
        set along_max [expr {min($pad_x1, $x1)}]
      }
      if {$centre < $across_min || $centre > $across_max || $along_max - $along_min < $strap_width} {
        continue
      }
      incr under
      set count [expr {max(1, int(floor(($along_max - $along_min) / $strap_width)))}]
      set step [expr {($along_max - $along_min) / $count}]
      for {set index 0} {$index < $count} {incr index} {
        set along [expr {$along_min + ($index + 0.5) * $step}]
        if {$x1 - $x0 < $y1 - $y0} {
          dict lappend points $net_name [list $centre $along]
        } else {
          dict lappend points $net_name [list $along $centre]
        }
      }
    }
    # Stop on a pad that feeds nothing, unless BUMP_UNFED_OK asks only to list it (for comparing older grids)
    if {!$under} {
      puts "# no $net_name strap under the pad at ([format %.3f $x], [format %.3f $y])"
      if {![info exists ::env(BUMP_UNFED_OK)] || !$::env(BUMP_UNFED_OK)} {
        exit 1
      }
    }
    dict incr fed $net_name $under
  }
}

# Print the configuration lines
foreach net_name {VDD VSS} {
  puts "# $net_name: [dict get $bumps $net_name] bumps feeding [dict get $fed $net_name] strap lengths"
}
foreach net_name {VDD VSS} {
  set entries {}
  foreach point [dict get $points $net_name] {
    lappend entries [format {["M9", %.3f, %.3f]} {*}$point]
  }
  puts "sources.$net_name = \[[join $entries {, }]\]"
}
