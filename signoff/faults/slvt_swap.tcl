# Deliberate test bug: every RVT cell swapped to SLVT

# Read the final database
set odb build/flow/results/asap7/belay_ssd/base/6_final.odb
read_db $odb
set block [ord::get_db_block]
set db [ord::get_db]

# Swap each RVT cell for its SLVT twin of the same footprint
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^(.*)_ASAP7_75t_R$} [[$inst getMaster] getName] -> base]} {
    continue
  }
  set master [$db findMaster ${base}_ASAP7_75t_SL]
  if {$master ne "NULL" && [$inst swapMaster $master]} {
    incr swapped
  }
}
puts "Swapped $swapped RVT cells to SLVT"
if {$swapped == 0} {
  puts "Error: no cell swapped"
  exit 1
}

# Write a new file in place of the database, which may be a link to a shared build
write_db $odb.fault
file rename -force $odb.fault $odb
