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
pge,cell_area_um2,6978.08
pge,clean_miss_link_cycles,32
pge,core_area_um2,35626.5
pge,die_area_um2,37623.4
pge,dirty_miss_link_cycles,64
pge,excepted_endpoints,5
pge,exceptions,7
pge,hold_slack_ns,0.011189
pge,max_delays_ns,0.4
pge,period_ns,0.943
pge,power_mw,107.345
pge,setup_slack_ns,0.164601
pge,standard_cell_power_mw,19.1716
pge,synth_cells,28418
pge,timed_endpoints,48621
pge,wire_length_um,664950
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
pge_1g25,cell_area_um2,7058.99
pge_1g25,clean_miss_link_cycles,32
pge_1g25,core_area_um2,35626.5
pge_1g25,die_area_um2,37623.4
pge_1g25,dirty_miss_link_cycles,64
pge_1g25,excepted_endpoints,5
pge_1g25,exceptions,7
pge_1g25,hold_slack_ns,0.008177
pge_1g25,max_delays_ns,0.4
pge_1g25,period_ns,0.8
pge_1g25,power_mw,127.171
pge_1g25,setup_slack_ns,0.092039
pge_1g25,standard_cell_power_mw,23.6321
pge_1g25,synth_cells,27767
pge_1g25,timed_endpoints,48629
pge_1g25,wire_length_um,686217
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
pge_8banks,cell_area_um2,5820.99
pge_8banks,clean_miss_link_cycles,32
pge_8banks,core_area_um2,23218.4
pge_8banks,die_area_um2,24837.3
pge_8banks,dirty_miss_link_cycles,64
pge_8banks,excepted_endpoints,5
pge_8banks,exceptions,7
pge_8banks,hold_slack_ns,0.007276
pge_8banks,max_delays_ns,0.4
pge_8banks,period_ns,0.943
pge_8banks,power_mw,75.9675
pge_8banks,setup_slack_ns,0.142786
pge_8banks,standard_cell_power_mw,17.1556
pge_8banks,synth_cells,22671
pge_8banks,timed_endpoints,42533
pge_8banks,wire_length_um,427529
