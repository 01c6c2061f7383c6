name,figure,value
upp_part,bench_dense_re_per_kcycle,3974
upp_part,bench_first_payload_cycles,16
upp_part,bench_peak_re_per_kcycle,3975
upp_part,bench_short_section_re_per_kcycle,2500
upp_part,bench_sparse_min_re_per_kcycle,3000
upp_part,bench_window_end_ns,4991
upp_part,bench_window_start_ns,1695
upp_part,cell_area_um2,8061.02
upp_part,core_area_um2,36741.6
upp_part,die_area_um2,37625.7
upp_part,excepted_endpoints,0
upp_part,exceptions,3
upp_part,hold_slack_ns,0.005909
upp_part,period_ns,1
upp_part,power_mw,47.846
upp_part,setup_slack_ns,0.001745
upp_part,synth_cells,48486
upp_part,timed_endpoints,35639
upp_part,wire_length_um,415664
upp_top,bench_dense_re_per_kcycle,3974
upp_top,bench_first_payload_cycles,20
upp_top,bench_peak_re_per_kcycle,3975
upp_top,bench_short_section_re_per_kcycle,2500
upp_top,bench_sparse_min_re_per_kcycle,3000
upp_top,bench_window_end_ns,5027
upp_top,bench_window_start_ns,1731
upp_top,cell_area_um2,5043.15
upp_top,core_area_um2,350108
upp_top,die_area_um2,350728
upp_top,excepted_endpoints,0
upp_top,exceptions,3
upp_top,hold_slack_ns,0.002936
upp_top,period_ns,1
upp_top,power_mw,408.367
upp_top,setup_slack_ns,0.005494
upp_top,synth_cells,18023
upp_top,timed_endpoints,32240
upp_top,wire_length_um,706035
