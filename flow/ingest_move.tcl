# Tone ingest input stage before the tree

# The input clock gate's enable comes from tone_valid through the ingest handshake, which placement put
# beside the sequencer, 250 um east of the port, with the gate; the gate's 82 registers, which take tone_data
# and feed the eight tone banks, it spread over 265 um. Kept whole, the gate then got a deep subtree, and its
# registers arrived 74 to 131 ps after the mean at SS, with 131 ps of clock slew at TT (run signoff_03).
# The registers are gathered beside the gate and legalized there before the tree, so that the gate clocks one
# compact group and its enable stays short. Their data nets to the ports and the banks grow instead, and
# those paths have the period's time.
set block [ord::get_db_block]
set input_gate [$block findInst u_tone_ingest.u_input_gate.u_icg]
if {$input_gate eq "NULL"} {
  utl::error FLW 17 "The tone ingest's input clock gate u_tone_ingest.u_input_gate.u_icg is missing"
}
set dbu [$block getDbUnitsPerMicron]
lassign [$input_gate getLocation] gate_x gate_y
set gathered 0
foreach iterm [[[$input_gate findITerm GCLK] getNet] getITerms] {
  if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
    [$iterm getInst] setLocation $gate_x $gate_y
    incr gathered
  }
}
detailed_placement
puts "Tone ingest input stage: $gathered registers gathered beside the input clock gate at ([expr {$gate_x / double($dbu)}], [expr {$gate_y / double($dbu)}]) um"
