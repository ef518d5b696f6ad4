name,figure,value
mci,bench_active_end_ns,123649
mci,bench_active_start_ns,111765
mci,bench_first_pixel_cycles,27
mci,bench_first_pixel_spread_cycles,0
mci,bench_pixels_per_kcycle,1000
mci,bench_sram_reads_per_kcycle,2362
mci,cell_area_um2,856772
mci,core_area_um2,5.17563e+06
mci,die_area_um2,5.2882e+06
mci,excepted_endpoints,692
mci,exceptions,14
mci,first_pixel_cycles_between_runs,0
mci,hold_slack_ns,0.08879
mci,max_delays_ns,68.7
mci,period_ns,8.7
mci,power_mw,81.8835
mci,setup_slack_ns,1.06073
mci,synth_cells,27801
mci,timed_endpoints,32995
mci,wire_length_um,3.44463e+06
mci_130,bench_active_end_ns,109683
mci_130,bench_active_start_ns,99164.4
mci_130,bench_first_pixel_cycles,27
mci_130,bench_first_pixel_spread_cycles,0
mci_130,bench_pixels_per_kcycle,1000
mci_130,bench_sram_reads_per_kcycle,2362
mci_130,cell_area_um2,859987
mci_130,core_area_um2,5.17563e+06
mci_130,die_area_um2,5.2882e+06
mci_130,excepted_endpoints,692
mci_130,exceptions,14
mci_130,first_pixel_cycles_between_runs,0
mci_130,hold_slack_ns,0.088157
mci_130,max_delays_ns,67.69
mci_130,period_ns,7.69
mci_130,power_mw,93.4352
mci_130,setup_slack_ns,0.156109
mci_130,synth_cells,27828
mci_130,timed_endpoints,32995
mci_130,wire_length_um,3.46062e+06
