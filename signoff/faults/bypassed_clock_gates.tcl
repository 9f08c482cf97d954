# Deliberate test bug: every clock gate bypassed

# Read the final database
set odb build/flow/results/asap7/belay_ssd/base/6_final.odb
read_db $odb
set block [ord::get_db_block]

# Move the loads of each gated clock onto the gate's own clock input
set gates 0
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  set gated [[$inst findITerm GCLK] getNet]
  if {$clock eq "NULL" || $gated eq "NULL"} {
    continue
  }
  foreach iterm [$gated getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    $iterm disconnect
    $iterm connect $clock
    incr moved
  }
  incr gates
}
puts "Bypassed $gates clock gates, $moved loads moved"
if {$gates == 0} {
  puts "Error: no clock gate found"
  exit 1
}

# Write a new file in place of the database, which may be a link to a shared build
write_db $odb.fault
file rename -force $odb.fault $odb
