name,figure,value
belay_ssd,bench_occasion_cycles,5992
belay_ssd,bench_window_end_ns,16912
belay_ssd,bench_window_start_ns,253
belay_ssd,cell_area_um2,21617.7
belay_ssd,core_area_um2,53543
belay_ssd,die_area_um2,54607.9
belay_ssd,excepted_endpoints,212
belay_ssd,exceptions,16
belay_ssd,full_load_power_mw,79.4468
belay_ssd,hold_slack_ns,0.010139
belay_ssd,max_delays_ns,10.9042
belay_ssd,period_ns,0.9042
belay_ssd,power_mw,106.447
belay_ssd,setup_slack_ns,0.008547
belay_ssd,synth_cells,134822
belay_ssd,timed_endpoints,80290
belay_ssd,wire_length_um,1.11399e+06
belay_ssd_sram_gating,bench_occasion_cycles,5992
belay_ssd_sram_gating,bench_window_end_ns,16912
belay_ssd_sram_gating,bench_window_start_ns,233
belay_ssd_sram_gating,cell_area_um2,21430.1
belay_ssd_sram_gating,core_area_um2,53543
belay_ssd_sram_gating,die_area_um2,54607.9
belay_ssd_sram_gating,excepted_endpoints,212
belay_ssd_sram_gating,exceptions,16
belay_ssd_sram_gating,full_load_power_mw,78.0237
belay_ssd_sram_gating,hold_slack_ns,0.000174
belay_ssd_sram_gating,max_delays_ns,10.9042
belay_ssd_sram_gating,period_ns,0.9042
belay_ssd_sram_gating,power_mw,105.024
belay_ssd_sram_gating,setup_slack_ns,0.021465
belay_ssd_sram_gating,synth_cells,134406
belay_ssd_sram_gating,timed_endpoints,80142
belay_ssd_sram_gating,wire_length_um,1.05677e+06
