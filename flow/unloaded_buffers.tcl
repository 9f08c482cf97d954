# Removal of buffers that drive nothing

# The scan re-stitch after the tree (flow/scan_restitch.tcl) leaves the buffers that fed only scan inputs of
# the old chain order without a load. Destroyed in the tree stage's own session, they left the resizer with
# stale pins, and its repair_design stopped with ORD-2018 on one placement (run build_01). The global-route
# stage removes them at its start instead, in a session whose resizer holds nothing yet. A buffer or inverter
# whose output net has no load goes with that net, and so does one whose only load was such a buffer. The
# tree's dummy loads, which have no output net, and cells on clock nets stay.
set block [ord::get_db_block]
set pending {}
foreach inst [$block getInsts] {
  if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
    lappend pending [$inst getName]
  }
}
set unloaded_removed 0
while {[llength $pending]} {
  set inst [$block findInst [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$inst eq "NULL" || [$inst isFixed] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
    continue
  }
  # The tree's dummy loads (clkload*) have no output net and stay
  set output [$inst getFirstOutput]
  set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
  set input [[$inst getFirstInput] getNet]
  if {$net eq "NULL" || $input eq "NULL" || [$input getSigType] ne "SIGNAL" || [llength [$net getBTerms]]
      || [llength [$net getITerms]] != 1 || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr unloaded_removed
  if {![llength [$input getBTerms]]} {
    set driver [$input getFirstOutput]
    if {$driver ne "NULL"} {
      lappend pending [[$driver getInst] getName]
    }
  }
}
puts "Unloaded buffers: $unloaded_removed removed"
