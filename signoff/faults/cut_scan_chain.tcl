# Deliberate test bug: one scan flop's scan input tied to scan_en

# Read the final database
set odb build/flow/results/asap7/belay_ssd/base/6_final.odb
read_db $odb
set block [ord::get_db_block]

# Take the middle scan flop by name, and feed its SI from scan_en, which is 1 throughout a shift
set flops [lsort [lmap inst [$block getInsts] {
  expr {[string match SDFH* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]]
set inst [$block findInst [lindex $flops [expr {[llength $flops] / 2}]]]
set scan_en [$block findNet scan_en]
if {$inst eq "NULL" || $scan_en eq "NULL"} {
  puts "Error: no scan flop or no net scan_en"
  exit 1
}
set scan_input [$inst findITerm SI]
puts "Cut the chain at [$inst getName]: SI moved from [[$scan_input getNet] getName] to scan_en"
$scan_input disconnect
$scan_input connect $scan_en

# Write a new file in place of the database, which may be a link to a shared build
write_db $odb.fault
file rename -force $odb.fault $odb
