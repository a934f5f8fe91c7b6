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
sag_bank,cell_area_um2,2545.65
sag_bank,core_area_um2,6596.04
sag_bank,die_area_um2,6951.55
sag_bank,excepted_endpoints,0
sag_bank,exceptions,2
sag_bank,hold_slack_ns,0.012445
sag_bank,period_ns,1.176
sag_bank,power_mw,29.7437
sag_bank,setup_slack_ns,0.041902
sag_bank,synth_cells,13062
sag_bank,timed_endpoints,15252
sag_bank,wire_length_um,173000
sag_bank_g1000,bench_cpl_latency_cycles,8
sag_bank_g1000,bench_cpl_lines_per_kcycle,500
sag_bank_g1000,bench_cycles,5931
sag_bank_g1000,bench_dat_beats_per_kcycle,1000
sag_bank_g1000,bench_rsp_flits_per_kcycle,1000
sag_bank_g1000,bench_trackers_in_flight,119
sag_bank_g1000,bench_trackers_peak,128
sag_bank_g1000,bench_window_end_ns,6536
sag_bank_g1000,bench_window_start_ns,1832
sag_bank_g1000,cell_area_um2,2555.57
sag_bank_g1000,core_area_um2,6596.04
sag_bank_g1000,die_area_um2,6951.55
sag_bank_g1000,excepted_endpoints,0
sag_bank_g1000,exceptions,2
sag_bank_g1000,hold_slack_ns,0.014422
sag_bank_g1000,period_ns,1
sag_bank_g1000,power_mw,34.9068
sag_bank_g1000,setup_slack_ns,0.025306
sag_bank_g1000,synth_cells,13110
sag_bank_g1000,timed_endpoints,15252
sag_bank_g1000,wire_length_um,171482
sag_top,bench_cpl_latency_cycles,8
sag_top,bench_cpl_lines_per_kcycle,500
sag_top,bench_cycles,5931
sag_top,bench_dat_beats_per_kcycle,1000
sag_top,bench_rsp_flits_per_kcycle,1000
sag_top,bench_trackers_in_flight,119
sag_top,bench_trackers_peak,128
sag_top,bench_window_end_ns,6536
sag_top,bench_window_start_ns,1832
sag_top,cell_area_um2,2851.53
sag_top,core_area_um2,57788.6
sag_top,die_area_um2,58839.6
sag_top,excepted_endpoints,856
sag_top,exceptions,12
sag_top,hold_slack_ns,0.016633
sag_top,max_delays_ns,5.176
sag_top,period_ns,1.176
sag_top,power_mw,139.481
sag_top,setup_slack_ns,0.064735
sag_top,synth_cells,12879
sag_top,timed_endpoints,18316
sag_top,wire_length_um,414225
sag_top_b0,bench_cpl_latency_cycles,8
sag_top_b0,bench_cpl_lines_per_kcycle,500
sag_top_b0,bench_cycles,5931
sag_top_b0,bench_dat_beats_per_kcycle,1000
sag_top_b0,bench_rsp_flits_per_kcycle,1000
sag_top_b0,bench_trackers_in_flight,119
sag_top_b0,bench_trackers_peak,128
sag_top_b0,bench_window_end_ns,6536
sag_top_b0,bench_window_start_ns,1832
sag_top_b0,cell_area_um2,2861.35
sag_top_b0,core_area_um2,57788.6
sag_top_b0,die_area_um2,58839.6
sag_top_b0,eco_cells_added_or_moved,9
sag_top_b0,excepted_endpoints,856
sag_top_b0,exceptions,12
sag_top_b0,hold_slack_ns,0.016663
sag_top_b0,max_delays_ns,5.176
sag_top_b0,period_ns,1.176
sag_top_b0,power_mw,139.485
sag_top_b0,setup_slack_ns,0.017492
sag_top_b0,synth_cells,12964
sag_top_b0,timed_endpoints,18316
sag_top_b0,wire_length_um,415709
sag_top_eco1,bench_cpl_latency_cycles,8
sag_top_eco1,bench_cpl_lines_per_kcycle,500
sag_top_eco1,bench_cycles,5931
sag_top_eco1,bench_dat_beats_per_kcycle,1000
sag_top_eco1,bench_rsp_flits_per_kcycle,1000
sag_top_eco1,bench_trackers_in_flight,119
sag_top_eco1,bench_trackers_peak,128
sag_top_eco1,bench_window_end_ns,6536
sag_top_eco1,bench_window_start_ns,1832
sag_top_eco1,cell_area_um2,2860.16
sag_top_eco1,core_area_um2,57788.6
sag_top_eco1,die_area_um2,58839.6
sag_top_eco1,eco_cells_added_or_moved,107
sag_top_eco1,excepted_endpoints,856
sag_top_eco1,exceptions,12
sag_top_eco1,hold_slack_ns,0.016664
sag_top_eco1,max_delays_ns,5.176
sag_top_eco1,period_ns,1.176
sag_top_eco1,power_mw,139.482
sag_top_eco1,setup_slack_ns,0.062974
sag_top_eco1,synth_cells,12914
sag_top_eco1,timed_endpoints,18316
sag_top_eco1,wire_length_um,415373
sag_top_g1000,bench_cpl_latency_cycles,8
sag_top_g1000,bench_cpl_lines_per_kcycle,500
sag_top_g1000,bench_cycles,5931
sag_top_g1000,bench_dat_beats_per_kcycle,1000
sag_top_g1000,bench_rsp_flits_per_kcycle,1000
sag_top_g1000,bench_trackers_in_flight,119
sag_top_g1000,bench_trackers_peak,128
sag_top_g1000,bench_window_end_ns,6536
sag_top_g1000,bench_window_start_ns,1832
sag_top_g1000,cell_area_um2,2846.28
sag_top_g1000,core_area_um2,57788.6
sag_top_g1000,die_area_um2,58839.6
sag_top_g1000,excepted_endpoints,856
sag_top_g1000,exceptions,12
sag_top_g1000,hold_slack_ns,0.009104
sag_top_g1000,max_delays_ns,5
sag_top_g1000,period_ns,1
sag_top_g1000,power_mw,163.566
sag_top_g1000,setup_slack_ns,0.023869
sag_top_g1000,synth_cells,13119
sag_top_g1000,timed_endpoints,18316
sag_top_g1000,wire_length_um,400484
