name,figure,value
binnacle_dtu,bench_burst_drops,0
binnacle_dtu,bench_burst_overflow_records,0
binnacle_dtu,bench_cycles,6137
binnacle_dtu,bench_drain_bytes_per_cycle,16
binnacle_dtu,bench_empty_window_latency_cycles,13
binnacle_dtu,bench_idle_end_ns,5605.1
binnacle_dtu,bench_idle_start_ns,3753.3
binnacle_dtu,bench_lone_access_latency_cycles,13
binnacle_dtu,bench_long_packets_after_stall_drain_bytes_per_cycle,16
binnacle_dtu,bench_long_packets_drain_bytes_per_cycle,16
binnacle_dtu,bench_out_of_order_max_wait_cycles,189
binnacle_dtu,bench_random_phase0_drops,103
binnacle_dtu,bench_random_phase1_drops,305
binnacle_dtu,bench_random_phase2_drops,3
binnacle_dtu,bench_random_phase3_drops,5
binnacle_dtu,bench_random_phase4_drops,0
binnacle_dtu,bench_window_peak_slots,240
binnacle_dtu,bench_workload_end_ns,3753.3
binnacle_dtu,bench_workload_start_ns,783.3
binnacle_dtu,cell_area_um2,11575.6
binnacle_dtu,core_area_um2,24634.4
binnacle_dtu,die_area_um2,26034
binnacle_dtu,excepted_endpoints,4514
binnacle_dtu,exceptions,17
binnacle_dtu,hold_slack_ns,0.006453
binnacle_dtu,max_delays_ns,10.9259
binnacle_dtu,period_ns,0.9259
binnacle_dtu,power_mw,65.1379
binnacle_dtu,setup_slack_ns,0.018166
binnacle_dtu,synth_cells,62743
binnacle_dtu,timed_endpoints,54676
binnacle_dtu,wire_length_um,578732
binnacle_dtu_rev2,bench_burst_drops,0
binnacle_dtu_rev2,bench_burst_overflow_records,0
binnacle_dtu_rev2,bench_cycles,6137
binnacle_dtu_rev2,bench_drain_bytes_per_cycle,16
binnacle_dtu_rev2,bench_empty_window_latency_cycles,13
binnacle_dtu_rev2,bench_idle_end_ns,5605.1
binnacle_dtu_rev2,bench_idle_start_ns,3753.3
binnacle_dtu_rev2,bench_lone_access_latency_cycles,13
binnacle_dtu_rev2,bench_long_packets_after_stall_drain_bytes_per_cycle,16
binnacle_dtu_rev2,bench_long_packets_drain_bytes_per_cycle,16
binnacle_dtu_rev2,bench_out_of_order_max_wait_cycles,189
binnacle_dtu_rev2,bench_random_phase0_drops,103
binnacle_dtu_rev2,bench_random_phase1_drops,305
binnacle_dtu_rev2,bench_random_phase2_drops,3
binnacle_dtu_rev2,bench_random_phase3_drops,5
binnacle_dtu_rev2,bench_random_phase4_drops,0
binnacle_dtu_rev2,bench_window_peak_slots,240
binnacle_dtu_rev2,bench_workload_end_ns,3753.3
binnacle_dtu_rev2,bench_workload_start_ns,783.3
binnacle_dtu_rev2,cell_area_um2,11575.6
binnacle_dtu_rev2,cells_changed_pct,0
binnacle_dtu_rev2,core_area_um2,24634.4
binnacle_dtu_rev2,die_area_um2,26034
binnacle_dtu_rev2,excepted_endpoints,4514
binnacle_dtu_rev2,exceptions,17
binnacle_dtu_rev2,hold_slack_ns,0.006453
binnacle_dtu_rev2,max_delays_ns,10.8889
binnacle_dtu_rev2,period_ns,0.8889
binnacle_dtu_rev2,power_mw,66.6006
binnacle_dtu_rev2,setup_slack_ns,0.00724
binnacle_dtu_rev2,synth_cells,62743
binnacle_dtu_rev2,timed_endpoints,54676
binnacle_dtu_rev2,wire_length_um,578732
binnacle_dtu_rev3,bench_burst_drops,0
binnacle_dtu_rev3,bench_burst_overflow_records,0
binnacle_dtu_rev3,bench_cycles,6137
binnacle_dtu_rev3,bench_drain_bytes_per_cycle,16
binnacle_dtu_rev3,bench_empty_window_latency_cycles,13
binnacle_dtu_rev3,bench_idle_end_ns,5605.1
binnacle_dtu_rev3,bench_idle_start_ns,3753.3
binnacle_dtu_rev3,bench_lone_access_latency_cycles,13
binnacle_dtu_rev3,bench_long_packets_after_stall_drain_bytes_per_cycle,16
binnacle_dtu_rev3,bench_long_packets_drain_bytes_per_cycle,16
binnacle_dtu_rev3,bench_out_of_order_max_wait_cycles,189
binnacle_dtu_rev3,bench_random_phase0_drops,103
binnacle_dtu_rev3,bench_random_phase1_drops,305
binnacle_dtu_rev3,bench_random_phase2_drops,3
binnacle_dtu_rev3,bench_random_phase3_drops,5
binnacle_dtu_rev3,bench_random_phase4_drops,0
binnacle_dtu_rev3,bench_window_peak_slots,240
binnacle_dtu_rev3,bench_workload_end_ns,3753.3
binnacle_dtu_rev3,bench_workload_start_ns,783.3
binnacle_dtu_rev3,cell_area_um2,11603.7
binnacle_dtu_rev3,cells_changed_pct,0.358304
binnacle_dtu_rev3,core_area_um2,24634.4
binnacle_dtu_rev3,die_area_um2,26034
binnacle_dtu_rev3,excepted_endpoints,4514
binnacle_dtu_rev3,exceptions,17
binnacle_dtu_rev3,hold_slack_ns,0.005914
binnacle_dtu_rev3,max_delays_ns,10.8889
binnacle_dtu_rev3,period_ns,0.8889
binnacle_dtu_rev3,power_mw,66.6481
binnacle_dtu_rev3,setup_slack_ns,0.00724
binnacle_dtu_rev3,synth_cells,63575
binnacle_dtu_rev3,timed_endpoints,54676
binnacle_dtu_rev3,wire_length_um,580986
binnacle_dtu_rev4,bench_burst_drops,0
binnacle_dtu_rev4,bench_burst_overflow_records,0
binnacle_dtu_rev4,bench_cycles,6137
binnacle_dtu_rev4,bench_drain_bytes_per_cycle,16
binnacle_dtu_rev4,bench_empty_window_latency_cycles,13
binnacle_dtu_rev4,bench_idle_end_ns,5605.1
binnacle_dtu_rev4,bench_idle_start_ns,3753.3
binnacle_dtu_rev4,bench_lone_access_latency_cycles,13
binnacle_dtu_rev4,bench_long_packets_after_stall_drain_bytes_per_cycle,16
binnacle_dtu_rev4,bench_long_packets_drain_bytes_per_cycle,16
binnacle_dtu_rev4,bench_out_of_order_max_wait_cycles,189
binnacle_dtu_rev4,bench_random_phase0_drops,103
binnacle_dtu_rev4,bench_random_phase1_drops,305
binnacle_dtu_rev4,bench_random_phase2_drops,3
binnacle_dtu_rev4,bench_random_phase3_drops,5
binnacle_dtu_rev4,bench_random_phase4_drops,0
binnacle_dtu_rev4,bench_window_peak_slots,240
binnacle_dtu_rev4,bench_workload_end_ns,3753.3
binnacle_dtu_rev4,bench_workload_start_ns,783.3
binnacle_dtu_rev4,cell_area_um2,11145.1
binnacle_dtu_rev4,core_area_um2,24634.4
binnacle_dtu_rev4,die_area_um2,26034
binnacle_dtu_rev4,excepted_endpoints,4532
binnacle_dtu_rev4,exceptions,17
binnacle_dtu_rev4,hold_slack_ns,0.006264
binnacle_dtu_rev4,max_delays_ns,10.8889
binnacle_dtu_rev4,period_ns,0.8889
binnacle_dtu_rev4,power_mw,60.9519
binnacle_dtu_rev4,setup_slack_ns,0.021458
binnacle_dtu_rev4,synth_cells,64307
binnacle_dtu_rev4,timed_endpoints,54706
binnacle_dtu_rev4,wire_length_um,617897
binnacle_dtu_rev5,bench_burst_drops,0
binnacle_dtu_rev5,bench_burst_overflow_records,0
binnacle_dtu_rev5,bench_cycles,6137
binnacle_dtu_rev5,bench_drain_bytes_per_cycle,16
binnacle_dtu_rev5,bench_empty_window_latency_cycles,13
binnacle_dtu_rev5,bench_idle_end_ns,5605.1
binnacle_dtu_rev5,bench_idle_start_ns,3753.3
binnacle_dtu_rev5,bench_lone_access_latency_cycles,13
binnacle_dtu_rev5,bench_long_packets_after_stall_drain_bytes_per_cycle,16
binnacle_dtu_rev5,bench_long_packets_drain_bytes_per_cycle,16
binnacle_dtu_rev5,bench_out_of_order_max_wait_cycles,189
binnacle_dtu_rev5,bench_random_phase0_drops,103
binnacle_dtu_rev5,bench_random_phase1_drops,305
binnacle_dtu_rev5,bench_random_phase2_drops,3
binnacle_dtu_rev5,bench_random_phase3_drops,5
binnacle_dtu_rev5,bench_random_phase4_drops,0
binnacle_dtu_rev5,bench_window_peak_slots,240
binnacle_dtu_rev5,bench_workload_end_ns,3753.3
binnacle_dtu_rev5,bench_workload_start_ns,783.3
binnacle_dtu_rev5,cell_area_um2,11213.4
binnacle_dtu_rev5,core_area_um2,24634.4
binnacle_dtu_rev5,die_area_um2,26034
binnacle_dtu_rev5,excepted_endpoints,4532
binnacle_dtu_rev5,exceptions,17
binnacle_dtu_rev5,hold_slack_ns,0.005656
binnacle_dtu_rev5,max_delays_ns,10.8889
binnacle_dtu_rev5,period_ns,0.8889
binnacle_dtu_rev5,power_mw,61.5925
binnacle_dtu_rev5,setup_slack_ns,0.016203
binnacle_dtu_rev5,synth_cells,64751
binnacle_dtu_rev5,timed_endpoints,54778
binnacle_dtu_rev5,wire_length_um,625120
binnacle_dtu_rev6,bench_burst_drops,0
binnacle_dtu_rev6,bench_burst_overflow_records,0
binnacle_dtu_rev6,bench_cycles,6137
binnacle_dtu_rev6,bench_drain_bytes_per_cycle,16
binnacle_dtu_rev6,bench_empty_window_latency_cycles,13
binnacle_dtu_rev6,bench_idle_end_ns,5605.1
binnacle_dtu_rev6,bench_idle_start_ns,3753.3
binnacle_dtu_rev6,bench_lone_access_latency_cycles,13
binnacle_dtu_rev6,bench_long_packets_after_stall_drain_bytes_per_cycle,16
binnacle_dtu_rev6,bench_long_packets_drain_bytes_per_cycle,16
binnacle_dtu_rev6,bench_out_of_order_max_wait_cycles,189
binnacle_dtu_rev6,bench_random_phase0_drops,103
binnacle_dtu_rev6,bench_random_phase1_drops,305
binnacle_dtu_rev6,bench_random_phase2_drops,3
binnacle_dtu_rev6,bench_random_phase3_drops,5
binnacle_dtu_rev6,bench_random_phase4_drops,0
binnacle_dtu_rev6,bench_window_peak_slots,240
binnacle_dtu_rev6,bench_workload_end_ns,3753.3
binnacle_dtu_rev6,bench_workload_start_ns,783.3
binnacle_dtu_rev6,cell_area_um2,11213.4
binnacle_dtu_rev6,core_area_um2,24634.4
binnacle_dtu_rev6,die_area_um2,26034
binnacle_dtu_rev6,excepted_endpoints,4532
binnacle_dtu_rev6,exceptions,17
binnacle_dtu_rev6,hold_slack_ns,0.00571
binnacle_dtu_rev6,max_delays_ns,10.8889
binnacle_dtu_rev6,period_ns,0.8889
binnacle_dtu_rev6,power_mw,61.5928
binnacle_dtu_rev6,setup_slack_ns,0.015454
binnacle_dtu_rev6,synth_cells,63867
binnacle_dtu_rev6,timed_endpoints,54778
binnacle_dtu_rev6,wire_length_um,625198
binnacle_dtu_rev7,bench_burst_drops,0
binnacle_dtu_rev7,bench_burst_overflow_records,0
binnacle_dtu_rev7,bench_cycles,6137
binnacle_dtu_rev7,bench_drain_bytes_per_cycle,16
binnacle_dtu_rev7,bench_empty_window_latency_cycles,13
binnacle_dtu_rev7,bench_idle_end_ns,5605.1
binnacle_dtu_rev7,bench_idle_start_ns,3753.3
binnacle_dtu_rev7,bench_lone_access_latency_cycles,13
binnacle_dtu_rev7,bench_long_packets_after_stall_drain_bytes_per_cycle,16
binnacle_dtu_rev7,bench_long_packets_drain_bytes_per_cycle,16
binnacle_dtu_rev7,bench_out_of_order_max_wait_cycles,189
binnacle_dtu_rev7,bench_random_phase0_drops,103
binnacle_dtu_rev7,bench_random_phase1_drops,305
binnacle_dtu_rev7,bench_random_phase2_drops,3
binnacle_dtu_rev7,bench_random_phase3_drops,5
binnacle_dtu_rev7,bench_random_phase4_drops,0
binnacle_dtu_rev7,bench_window_peak_slots,240
binnacle_dtu_rev7,bench_workload_end_ns,3753.3
binnacle_dtu_rev7,bench_workload_start_ns,783.3
binnacle_dtu_rev7,cell_area_um2,11271.4
binnacle_dtu_rev7,core_area_um2,24634.4
binnacle_dtu_rev7,die_area_um2,26034
binnacle_dtu_rev7,excepted_endpoints,4622
binnacle_dtu_rev7,exceptions,17
binnacle_dtu_rev7,hold_slack_ns,0.006479
binnacle_dtu_rev7,max_delays_ns,10.8889
binnacle_dtu_rev7,period_ns,0.8889
binnacle_dtu_rev7,power_mw,61.331
binnacle_dtu_rev7,setup_slack_ns,0.02563
binnacle_dtu_rev7,synth_cells,65810
binnacle_dtu_rev7,timed_endpoints,54954
binnacle_dtu_rev7,wire_length_um,615728
binnacle_dtu_rev7_1080,bench_burst_drops,0
binnacle_dtu_rev7_1080,bench_burst_overflow_records,0
binnacle_dtu_rev7_1080,bench_cycles,6137
binnacle_dtu_rev7_1080,bench_drain_bytes_per_cycle,16
binnacle_dtu_rev7_1080,bench_empty_window_latency_cycles,13
binnacle_dtu_rev7_1080,bench_idle_end_ns,5605.1
binnacle_dtu_rev7_1080,bench_idle_start_ns,3753.3
binnacle_dtu_rev7_1080,bench_lone_access_latency_cycles,13
binnacle_dtu_rev7_1080,bench_long_packets_after_stall_drain_bytes_per_cycle,16
binnacle_dtu_rev7_1080,bench_long_packets_drain_bytes_per_cycle,16
binnacle_dtu_rev7_1080,bench_out_of_order_max_wait_cycles,189
binnacle_dtu_rev7_1080,bench_random_phase0_drops,103
binnacle_dtu_rev7_1080,bench_random_phase1_drops,305
binnacle_dtu_rev7_1080,bench_random_phase2_drops,3
binnacle_dtu_rev7_1080,bench_random_phase3_drops,5
binnacle_dtu_rev7_1080,bench_random_phase4_drops,0
binnacle_dtu_rev7_1080,bench_window_peak_slots,240
binnacle_dtu_rev7_1080,bench_workload_end_ns,3753.3
binnacle_dtu_rev7_1080,bench_workload_start_ns,783.3
binnacle_dtu_rev7_1080,cell_area_um2,11271.4
binnacle_dtu_rev7_1080,core_area_um2,24634.4
binnacle_dtu_rev7_1080,die_area_um2,26034
binnacle_dtu_rev7_1080,excepted_endpoints,4622
binnacle_dtu_rev7_1080,exceptions,17
binnacle_dtu_rev7_1080,hold_slack_ns,0.006479
binnacle_dtu_rev7_1080,max_delays_ns,10.9259
binnacle_dtu_rev7_1080,period_ns,0.9259
binnacle_dtu_rev7_1080,power_mw,60.0599
binnacle_dtu_rev7_1080,setup_slack_ns,0.04783
binnacle_dtu_rev7_1080,synth_cells,65810
binnacle_dtu_rev7_1080,timed_endpoints,54954
binnacle_dtu_rev7_1080,wire_length_um,615728
