# Belay-SSD functional mode

# Clocks
create_clock -name clk -period 904.2 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan
# The layout flow sets SCAN_EN_FREE and leaves scan_en free, so that hold is repaired on the shift paths
# as well. Sign-off and the hand-off views hold the scan ports as below.
if {![info exists ::env(SCAN_EN_FREE)]} {
  # Hold scan_en low, which is its functional value
  set_case_analysis 0 [get_ports scan_en]
  # Block the scan inputs, which only carry data while scan_en is high
  set_case_analysis 0 [get_ports {scan_in[*]}]
}

# Outside drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM margin
# The fakeram has a typical view only, so it takes a 10% derate at every corner instead.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Port budgets
# Delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# The layout flow takes the inputs' early arrival 15 ps before sign-off's, so that hold at the input registers
# is repaired with room for the extraction (run signoff_02: -0.5 ps at FF on tone_data[15]).
set input_min [expr {[info exists ::env(SCAN_EN_FREE)] ? -15 : 0}]

# Tone ingest and symbol bus in
set ports [get_ports {tone_valid tone_data[*] bus_in_valid bus_in_data[*]}]
set_input_delay {*}$core -max 360 $ports
set_input_delay {*}$core -min $input_min $ports
set_output_delay {*}$core -max 360 [get_ports tone_ready]
set_output_delay {*}$core -min 0 [get_ports tone_ready]

# Symbol bus out
set ports [get_ports {bus_out_valid bus_out_data[*]}]
set_output_delay {*}$core -max 450 $ports
set_output_delay {*}$core -min 0 $ports

# Estimate port
set ports [get_ports {est_req_valid est_req_addr[*]}]
set_input_delay {*}$core -max 400 $ports
set_input_delay {*}$core -min $input_min $ports
set ports [get_ports {est_req_ready est_rsp_valid est_rsp_data[*]}]
set_output_delay {*}$core -max 450 $ports
set_output_delay {*}$core -min 0 $ports

# Jobs
set ports [get_ports {job_valid job_data[*]}]
set_input_delay {*}$core -max 450 $ports
set_input_delay {*}$core -min $input_min $ports
set_output_delay {*}$core -max 450 [get_ports job_ready]
set_output_delay {*}$core -min 0 [get_ports job_ready]

# Results
set_input_delay {*}$core -max 400 [get_ports result_ready]
set_input_delay {*}$core -min $input_min [get_ports result_ready]
set ports [get_ports {result_valid result_data[*]}]
set_output_delay {*}$core -max 400 $ports
set_output_delay {*}$core -min 0 $ports

# APB
set ports [get_ports {paddr[*] psel penable pwrite pwdata[*] pstrb[*] pprot[*]}]
set_input_delay {*}$apb -max 4000 $ports
set_input_delay {*}$apb -min $input_min $ports
set ports [get_ports {prdata[*] pready pslverr}]
set_output_delay {*}$apb -max 4000 $ports
set_output_delay {*}$apb -min 0 $ports

# Scan chains
# Chain 15 holds the pclk registers, chains 0 to 14 the clk registers. The layout flow times scan_en and
# scan_in as well, so that every scan path is constrained and hold is repaired on the first flop of each chain.
if {[info exists ::env(SCAN_EN_FREE)]} {
  set_input_delay {*}$core 0 [get_ports scan_en]
}
for {set chain 0} {$chain < 16} {incr chain} {
  set clock [expr {$chain == 15 ? $apb : $core}]
  if {[info exists ::env(SCAN_EN_FREE)]} {
    # The early arrival is 25 ps before sign-off's, so that hold on the first flop of each chain is repaired
    # with room to spare. OpenSTA passes no edge through a clock gate whose SE is held at 1, so in shift mode
    # the mean arrival of the gated clock, from which sign-off counts these ports, can differ from the flow's
    # by about 20 ps (run signoff_01: func hold +12.1 ps, shift hold -8.8 ps on scan_in[15]).
    set_input_delay {*}$clock -max 0 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$clock -min -25 [get_ports "scan_in\[$chain\]"]
  }
  set_output_delay {*}$clock -max 4000 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$clock -min 0 [get_ports "scan_out\[$chain\]"]
}

# Leave scan_out without a setup check. With scan_en low it shows the state of a functional register, which
# nothing outside samples at the core clock.
set_false_path -setup -to [get_ports {scan_out[*]}]

# Reset pins
# Bound rst_n and presetn to one clk period. They are asynchronous and enter two-flop synchronizers.
set_max_delay 904.2 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Drop their hold checks, which have no meaning for an asynchronous pin
set_false_path -hold -from [get_ports {rst_n presetn}]

# APB handshake, clk to pclk
# Bound the request and the status snapshot to one clk period. The request enters a two-flop synchronizer,
# and the snapshot is held while the pclk side samples it.
set_max_delay 904.2 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Drop their hold checks, since the two clocks have no fixed phase
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# APB handshake, pclk to clk
# Bound the acknowledge and the configuration copy to one clk period. The acknowledge enters a two-flop
# synchronizer, and the copy is held while the core samples it.
set_max_delay 904.2 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Drop their hold checks, since the two clocks have no fixed phase
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
