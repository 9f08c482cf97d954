# Deliberate test bug: a tone-bank SRAM turned to R180

# Read the final database
set odb build/flow/results/asap7/belay_ssd/base/6_final.odb
read_db $odb
set block [ord::get_db_block]

# Unlock the first tone bank and turn it to R180
set inst [$block findInst u_tone_banks.u_bank0.u_macro]
if {$inst eq "NULL"} {
  puts "Error: no SRAM u_tone_banks.u_bank0.u_macro"
  exit 1
}
$inst setPlacementStatus PLACED
$inst setOrient R180
puts "Turned [$inst getName] to [$inst getOrient]"

# Write a new file in place of the database, which may be a link to a shared build
write_db $odb.fault
file rename -force $odb.fault $odb
