name,figure,value
pge,bench_bank_conflict_pct,18.85
pge,bench_bank_conflict_uniform_pct,3.32
pge,bench_board_latency_cycles,12
pge,bench_clean_miss_cycles,44
pge,bench_clean_miss_stall_cycles,75
pge,bench_dirty_miss_cycles,76
pge,bench_dirty_miss_stall_cycles,112
pge,bench_hit_gbps,271.47
pge,bench_hit_latency_bank0_cycles,7
pge,bench_hit_latency_bank10_cycles,7
pge,bench_hit_latency_bank11_cycles,7
pge,bench_hit_latency_bank12_cycles,7
pge,bench_hit_latency_bank13_cycles,7
pge,bench_hit_latency_bank14_cycles,7
pge,bench_hit_latency_bank15_cycles,7
pge,bench_hit_latency_bank1_cycles,7
pge,bench_hit_latency_bank2_cycles,7
pge,bench_hit_latency_bank3_cycles,7
pge,bench_hit_latency_bank4_cycles,7
pge,bench_hit_latency_bank5_cycles,7
pge,bench_hit_latency_bank6_cycles,7
pge,bench_hit_latency_bank7_cycles,7
pge,bench_hit_latency_bank8_cycles,7
pge,bench_hit_latency_bank9_cycles,7
pge,bench_hit_latency_cycles,7
pge,bench_stall_latency_cycles,3
pge,bench_workload_end_ns,5752.3
pge,bench_workload_start_ns,3867.24
pge,cell_area_um2,6900.83
pge,clean_miss_link_cycles,32
pge,core_area_um2,35626.5
pge,die_area_um2,37623.4
pge,dirty_miss_link_cycles,64
pge,excepted_endpoints,5
pge,exceptions,7
pge,hold_slack_ns,0.008774
pge,max_delays_ns,0.4
pge,period_ns,0.943
pge,power_mw,147.479
pge,setup_slack_ns,0.10326
pge,synth_cells,27672
pge,timed_endpoints,48455
pge,wire_length_um,667464
pge_1g25,bench_bank_conflict_pct,18.85
pge_1g25,bench_bank_conflict_uniform_pct,3.32
pge_1g25,bench_board_latency_cycles,12
pge_1g25,bench_clean_miss_cycles,44
pge_1g25,bench_clean_miss_stall_cycles,75
pge_1g25,bench_dirty_miss_cycles,76
pge_1g25,bench_dirty_miss_stall_cycles,112
pge_1g25,bench_hit_gbps,320
pge_1g25,bench_hit_latency_bank0_cycles,7
pge_1g25,bench_hit_latency_bank10_cycles,7
pge_1g25,bench_hit_latency_bank11_cycles,7
pge_1g25,bench_hit_latency_bank12_cycles,7
pge_1g25,bench_hit_latency_bank13_cycles,7
pge_1g25,bench_hit_latency_bank14_cycles,7
pge_1g25,bench_hit_latency_bank15_cycles,7
pge_1g25,bench_hit_latency_bank1_cycles,7
pge_1g25,bench_hit_latency_bank2_cycles,7
pge_1g25,bench_hit_latency_bank3_cycles,7
pge_1g25,bench_hit_latency_bank4_cycles,7
pge_1g25,bench_hit_latency_bank5_cycles,7
pge_1g25,bench_hit_latency_bank6_cycles,7
pge_1g25,bench_hit_latency_bank7_cycles,7
pge_1g25,bench_hit_latency_bank8_cycles,7
pge_1g25,bench_hit_latency_bank9_cycles,7
pge_1g25,bench_hit_latency_cycles,7
pge_1g25,bench_stall_latency_cycles,3
pge_1g25,bench_workload_end_ns,4880
pge_1g25,bench_workload_start_ns,3280.8
pge_1g25,cell_area_um2,6947.4
pge_1g25,clean_miss_link_cycles,32
pge_1g25,core_area_um2,35626.5
pge_1g25,die_area_um2,37623.4
pge_1g25,dirty_miss_link_cycles,64
pge_1g25,excepted_endpoints,5
pge_1g25,exceptions,7
pge_1g25,hold_slack_ns,0.009991
pge_1g25,max_delays_ns,0.4
pge_1g25,period_ns,0.8
pge_1g25,power_mw,173.431
pge_1g25,setup_slack_ns,0.074446
pge_1g25,synth_cells,27568
pge_1g25,timed_endpoints,48453
pge_1g25,wire_length_um,677578
pge_1g25_flags,bench_bank_conflict_pct,18.85
pge_1g25_flags,bench_bank_conflict_uniform_pct,3.32
pge_1g25_flags,bench_board_latency_cycles,12
pge_1g25_flags,bench_clean_miss_cycles,44
pge_1g25_flags,bench_clean_miss_stall_cycles,75
pge_1g25_flags,bench_dirty_miss_cycles,76
pge_1g25_flags,bench_dirty_miss_stall_cycles,112
pge_1g25_flags,bench_hit_gbps,320
pge_1g25_flags,bench_hit_latency_bank0_cycles,7
pge_1g25_flags,bench_hit_latency_bank10_cycles,7
pge_1g25_flags,bench_hit_latency_bank11_cycles,7
pge_1g25_flags,bench_hit_latency_bank12_cycles,7
pge_1g25_flags,bench_hit_latency_bank13_cycles,7
pge_1g25_flags,bench_hit_latency_bank14_cycles,7
pge_1g25_flags,bench_hit_latency_bank15_cycles,7
pge_1g25_flags,bench_hit_latency_bank1_cycles,7
pge_1g25_flags,bench_hit_latency_bank2_cycles,7
pge_1g25_flags,bench_hit_latency_bank3_cycles,7
pge_1g25_flags,bench_hit_latency_bank4_cycles,7
pge_1g25_flags,bench_hit_latency_bank5_cycles,7
pge_1g25_flags,bench_hit_latency_bank6_cycles,7
pge_1g25_flags,bench_hit_latency_bank7_cycles,7
pge_1g25_flags,bench_hit_latency_bank8_cycles,7
pge_1g25_flags,bench_hit_latency_bank9_cycles,7
pge_1g25_flags,bench_hit_latency_cycles,7
pge_1g25_flags,bench_stall_latency_cycles,3
pge_1g25_flags,bench_workload_end_ns,4880
pge_1g25_flags,bench_workload_start_ns,3280.8
pge_1g25_flags,cell_area_um2,6947.4
pge_1g25_flags,clean_miss_link_cycles,32
pge_1g25_flags,core_area_um2,35626.5
pge_1g25_flags,die_area_um2,37623.4
pge_1g25_flags,dirty_miss_link_cycles,64
pge_1g25_flags,excepted_endpoints,5
pge_1g25_flags,exceptions,7
pge_1g25_flags,hold_slack_ns,0.009991
pge_1g25_flags,max_delays_ns,0.4
pge_1g25_flags,period_ns,0.8
pge_1g25_flags,power_mw,173.434
pge_1g25_flags,setup_slack_ns,0.075036
pge_1g25_flags,synth_cells,27519
pge_1g25_flags,timed_endpoints,48459
pge_1g25_flags,wire_length_um,678257
pge_8banks,bench_bank_conflict_pct,20.19
pge_8banks,bench_bank_conflict_uniform_pct,12.05
pge_8banks,bench_board_latency_cycles,12
pge_8banks,bench_clean_miss_cycles,44
pge_8banks,bench_clean_miss_stall_cycles,75
pge_8banks,bench_dirty_miss_cycles,76
pge_8banks,bench_dirty_miss_stall_cycles,112
pge_8banks,bench_hit_gbps,271.47
pge_8banks,bench_hit_latency_bank0_cycles,7
pge_8banks,bench_hit_latency_bank1_cycles,7
pge_8banks,bench_hit_latency_bank2_cycles,7
pge_8banks,bench_hit_latency_bank3_cycles,7
pge_8banks,bench_hit_latency_bank4_cycles,7
pge_8banks,bench_hit_latency_bank5_cycles,7
pge_8banks,bench_hit_latency_bank6_cycles,7
pge_8banks,bench_hit_latency_bank7_cycles,7
pge_8banks,bench_hit_latency_cycles,7
pge_8banks,bench_stall_latency_cycles,3
pge_8banks,bench_workload_end_ns,3854.98
pge_8banks,bench_workload_start_ns,1969.93
pge_8banks,cell_area_um2,5781.96
pge_8banks,clean_miss_link_cycles,32
pge_8banks,core_area_um2,23218.4
pge_8banks,die_area_um2,24837.3
pge_8banks,dirty_miss_link_cycles,64
pge_8banks,excepted_endpoints,5
pge_8banks,exceptions,7
pge_8banks,hold_slack_ns,0.009245
pge_8banks,max_delays_ns,0.4
pge_8banks,period_ns,0.943
pge_8banks,power_mw,94.4256
pge_8banks,setup_slack_ns,0.14006
pge_8banks,synth_cells,22947
pge_8banks,timed_endpoints,42451
pge_8banks,wire_length_um,423044
pge_flags,bench_bank_conflict_pct,18.85
pge_flags,bench_bank_conflict_uniform_pct,3.32
pge_flags,bench_board_latency_cycles,12
pge_flags,bench_clean_miss_cycles,44
pge_flags,bench_clean_miss_stall_cycles,75
pge_flags,bench_dirty_miss_cycles,76
pge_flags,bench_dirty_miss_stall_cycles,112
pge_flags,bench_hit_gbps,271.47
pge_flags,bench_hit_latency_bank0_cycles,7
pge_flags,bench_hit_latency_bank10_cycles,7
pge_flags,bench_hit_latency_bank11_cycles,7
pge_flags,bench_hit_latency_bank12_cycles,7
pge_flags,bench_hit_latency_bank13_cycles,7
pge_flags,bench_hit_latency_bank14_cycles,7
pge_flags,bench_hit_latency_bank15_cycles,7
pge_flags,bench_hit_latency_bank1_cycles,7
pge_flags,bench_hit_latency_bank2_cycles,7
pge_flags,bench_hit_latency_bank3_cycles,7
pge_flags,bench_hit_latency_bank4_cycles,7
pge_flags,bench_hit_latency_bank5_cycles,7
pge_flags,bench_hit_latency_bank6_cycles,7
pge_flags,bench_hit_latency_bank7_cycles,7
pge_flags,bench_hit_latency_bank8_cycles,7
pge_flags,bench_hit_latency_bank9_cycles,7
pge_flags,bench_hit_latency_cycles,7
pge_flags,bench_stall_latency_cycles,3
pge_flags,bench_workload_end_ns,5752.3
pge_flags,bench_workload_start_ns,3867.24
pge_flags,cell_area_um2,6900.83
pge_flags,clean_miss_link_cycles,32
pge_flags,core_area_um2,35626.5
pge_flags,die_area_um2,37623.4
pge_flags,dirty_miss_link_cycles,64
pge_flags,excepted_endpoints,5
pge_flags,exceptions,7
pge_flags,hold_slack_ns,0.008774
pge_flags,max_delays_ns,0.4
pge_flags,period_ns,0.943
pge_flags,power_mw,147.481
pge_flags,setup_slack_ns,0.103039
pge_flags,synth_cells,28331
pge_flags,timed_endpoints,48461
pge_flags,wire_length_um,668177
