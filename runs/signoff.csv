name,figure,value
sag_bank,bench_cpl_latency_cycles,8
sag_bank,bench_cpl_lines_per_kcycle,500
sag_bank,bench_cycles,5931
sag_bank,bench_dat_beats_per_kcycle,1000
sag_bank,bench_rsp_flits_per_kcycle,1000
sag_bank,bench_trackers_in_flight,119
sag_bank,bench_window_end_ns,6534
sag_bank,bench_window_start_ns,1830
sag_bank,cell_area_um2,2541.5
sag_bank,core_area_um2,6587.26
sag_bank,die_area_um2,6942.54
sag_bank,excepted_endpoints,0
sag_bank,exceptions,2
sag_bank,hold_slack_ns,0.012553
sag_bank,period_ns,1.176
sag_bank,power_mw,29.7026
sag_bank,setup_slack_ns,0.002983
sag_bank,synth_cells,12989
sag_bank,timed_endpoints,15122
sag_bank,wire_length_um,168253
sag_top,bench_cpl_latency_cycles,8
sag_top,bench_cpl_lines_per_kcycle,500
sag_top,bench_cycles,5931
sag_top,bench_dat_beats_per_kcycle,1000
sag_top,bench_rsp_flits_per_kcycle,1000
sag_top,bench_trackers_in_flight,119
sag_top,bench_window_end_ns,6534
sag_top,bench_window_start_ns,1830
sag_top,cell_area_um2,2721.25
sag_top,core_area_um2,57729.9
sag_top,die_area_um2,58780.4
sag_top,excepted_endpoints,2346
sag_top,exceptions,12
sag_top,hold_slack_ns,0.004734
sag_top,max_delays_ns,5.176
sag_top,period_ns,1.176
sag_top,setup_slack_ns,0.047213
sag_top,synth_cells,11905
sag_top,timed_endpoints,17694
sag_top,wire_length_um,425231
