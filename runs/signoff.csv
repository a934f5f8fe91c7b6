name,figure,value
sag_bank,bench_cpl_latency_cycles,8
sag_bank,bench_cpl_lines_per_kcycle,500
sag_bank,bench_cycles,5931
sag_bank,bench_dat_beats_per_kcycle,1000
sag_bank,bench_rsp_flits_per_kcycle,1000
sag_bank,bench_trackers_in_flight,119
sag_bank,bench_trackers_peak,128
sag_bank,bench_window_end_ns,6536
sag_bank,bench_window_start_ns,1832
sag_bank,cell_area_um2,2504.42
sag_bank,core_area_um2,6556.63
sag_bank,die_area_um2,6911.09
sag_bank,excepted_endpoints,0
sag_bank,exceptions,2
sag_bank,hold_slack_ns,0.011774
sag_bank,period_ns,1.176
sag_bank,power_mw,29.6759
sag_bank,setup_slack_ns,0.03914
sag_bank,synth_cells,12959
sag_bank,timed_endpoints,15126
sag_bank,wire_length_um,172462
sag_bank_g1000,bench_cpl_latency_cycles,8
sag_bank_g1000,bench_cpl_lines_per_kcycle,500
sag_bank_g1000,bench_cycles,5931
sag_bank_g1000,bench_dat_beats_per_kcycle,1000
sag_bank_g1000,bench_rsp_flits_per_kcycle,1000
sag_bank_g1000,bench_trackers_in_flight,119
sag_bank_g1000,bench_trackers_peak,128
sag_bank_g1000,bench_window_end_ns,6536
sag_bank_g1000,bench_window_start_ns,1832
sag_bank_g1000,cell_area_um2,2513.5
sag_bank_g1000,core_area_um2,6556.63
sag_bank_g1000,die_area_um2,6911.09
sag_bank_g1000,excepted_endpoints,0
sag_bank_g1000,exceptions,2
sag_bank_g1000,hold_slack_ns,0.011934
sag_bank_g1000,period_ns,1
sag_bank_g1000,power_mw,34.798
sag_bank_g1000,setup_slack_ns,0.020311
sag_bank_g1000,synth_cells,12987
sag_bank_g1000,timed_endpoints,15126
sag_bank_g1000,wire_length_um,167055
sag_top,bench_cpl_latency_cycles,8
sag_top,bench_cpl_lines_per_kcycle,500
sag_top,bench_cycles,5931
sag_top,bench_dat_beats_per_kcycle,1000
sag_top,bench_rsp_flits_per_kcycle,1000
sag_top,bench_trackers_in_flight,119
sag_top,bench_trackers_peak,128
sag_top,bench_window_end_ns,6536
sag_top,bench_window_start_ns,1832
sag_top,cell_area_um2,2659.32
sag_top,core_area_um2,57499.3
sag_top,die_area_um2,58547.7
sag_top,excepted_endpoints,856
sag_top,exceptions,12
sag_top,hold_slack_ns,0.014916
sag_top,max_delays_ns,5.176
sag_top,period_ns,1.176
sag_top,power_mw,138.593
sag_top,setup_slack_ns,0.048768
sag_top,synth_cells,11985
sag_top,timed_endpoints,17694
sag_top,wire_length_um,408154
sag_top_b0,bench_cpl_latency_cycles,8
sag_top_b0,bench_cpl_lines_per_kcycle,500
sag_top_b0,bench_cycles,5931
sag_top_b0,bench_dat_beats_per_kcycle,1000
sag_top_b0,bench_rsp_flits_per_kcycle,1000
sag_top_b0,bench_trackers_in_flight,119
sag_top_b0,bench_trackers_peak,128
sag_top_b0,bench_window_end_ns,6536
sag_top_b0,bench_window_start_ns,1832
sag_top_b0,cell_area_um2,2669.9
sag_top_b0,core_area_um2,57499.3
sag_top_b0,die_area_um2,58547.7
sag_top_b0,eco_cells_added_or_moved,15
sag_top_b0,excepted_endpoints,856
sag_top_b0,exceptions,12
sag_top_b0,hold_slack_ns,0.015476
sag_top_b0,max_delays_ns,5.176
sag_top_b0,period_ns,1.176
sag_top_b0,power_mw,138.596
sag_top_b0,setup_slack_ns,0.016245
sag_top_b0,synth_cells,11940
sag_top_b0,timed_endpoints,17694
sag_top_b0,wire_length_um,409585
sag_top_eco1,bench_cpl_latency_cycles,8
sag_top_eco1,bench_cpl_lines_per_kcycle,500
sag_top_eco1,bench_cycles,5931
sag_top_eco1,bench_dat_beats_per_kcycle,1000
sag_top_eco1,bench_rsp_flits_per_kcycle,1000
sag_top_eco1,bench_trackers_in_flight,119
sag_top_eco1,bench_trackers_peak,128
sag_top_eco1,bench_window_end_ns,6536
sag_top_eco1,bench_window_start_ns,1832
sag_top_eco1,cell_area_um2,2668.13
sag_top_eco1,core_area_um2,57499.3
sag_top_eco1,die_area_um2,58547.7
sag_top_eco1,eco_cells_added_or_moved,108
sag_top_eco1,excepted_endpoints,856
sag_top_eco1,exceptions,12
sag_top_eco1,hold_slack_ns,0.01461
sag_top_eco1,max_delays_ns,5.176
sag_top_eco1,period_ns,1.176
sag_top_eco1,power_mw,138.594
sag_top_eco1,setup_slack_ns,0.048801
sag_top_eco1,synth_cells,11946
sag_top_eco1,timed_endpoints,17694
sag_top_eco1,wire_length_um,409194
sag_top_g1000,bench_cpl_latency_cycles,8
sag_top_g1000,bench_cpl_lines_per_kcycle,500
sag_top_g1000,bench_cycles,5931
sag_top_g1000,bench_dat_beats_per_kcycle,1000
sag_top_g1000,bench_rsp_flits_per_kcycle,1000
sag_top_g1000,bench_trackers_in_flight,119
sag_top_g1000,bench_trackers_peak,128
sag_top_g1000,bench_window_end_ns,6536
sag_top_g1000,bench_window_start_ns,1832
sag_top_g1000,cell_area_um2,2657.55
sag_top_g1000,core_area_um2,57499.3
sag_top_g1000,die_area_um2,58547.7
sag_top_g1000,excepted_endpoints,856
sag_top_g1000,exceptions,12
sag_top_g1000,hold_slack_ns,0.015508
sag_top_g1000,max_delays_ns,5
sag_top_g1000,period_ns,1
sag_top_g1000,power_mw,162.536
sag_top_g1000,setup_slack_ns,0.035391
sag_top_g1000,synth_cells,12387
sag_top_g1000,timed_endpoints,17694
sag_top_g1000,wire_length_um,419282
