# Core outline

# The core is a 2:1 rectangle at the planned utilization. Cells are counted as they will be after the scan
# swap, with taps and with the growth that layout adds (port, repair, hold and tree buffers), and the macros
# are added whole.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} { set site $found }
}
set row_height [expr {[$site getHeight] / double($dbu)}]

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Sum the synthesized cells and the macros
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> drive flavor]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    set scan_area [expr {$scan_area + [master_area $scan_master] - [master_area $master]}]
    incr flops
  }
}

# Add taps, one per row end and one every 25 um, for a first guess at the outline and again for the outline
set tap_area [master_area [$db findMaster $::env(TAP_CELL_NAME)]]
set growth [expr {($cell_area + $scan_area) * $::env(LAYOUT_GROWTH_PCT) / 100.0}]
set utilization [expr {$::env(CORE_UTILIZATION_PLAN) / 100.0}]
set taps 0
for {set pass 0} {$pass < 2} {incr pass} {
  set total [expr {$cell_area + $scan_area + $taps * $tap_area + $growth + $macro_area}]
  set core_area [expr {$total / $utilization}]
  set rows [expr {int(ceil(sqrt($core_area / 2.0) / $row_height))}]
  set height [expr {$rows * $row_height}]
  set width [expr {2 * $height}]
  set taps [expr {$rows * (2 + int($width / 25.0))}]
}

# Print the derivation
puts [format "Core outline at %.0f%% utilization:" $::env(CORE_UTILIZATION_PLAN)]
puts [format "  synthesized cells     %9.1f um2" $cell_area]
puts [format "  scan swap, %5d flops %9.1f um2" $flops $scan_area]
puts [format "  taps, about %5d      %9.1f um2" $taps [expr {$taps * $tap_area}]]
puts [format "  layout growth, %2d%%    %9.1f um2" $::env(LAYOUT_GROWTH_PCT) $growth]
puts [format "  macros                %9.1f um2" $macro_area]
puts [format "  total                 %9.1f um2, core %.1f um2" $total $core_area]
puts [format "  %d rows: %.2f um by %.2f um" $rows $width $height]

# Keep the adopted outline when one is set, so that the grid and its feed points stay where they were planned
if {[info exists ::env(CORE_OUTLINE_UM)]} {
  lassign $::env(CORE_OUTLINE_UM) width height
  puts [format "  adopted core %.2f um by %.2f um, %.1f%% utilization" $width $height \
    [expr {100.0 * $total / ($width * $height)}]]
}

# Set the outline for the flow's own floorplan step
set margin $::env(CORE_MARGIN_UM)
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
puts "  die $::env(DIE_AREA), core $::env(CORE_AREA)"
