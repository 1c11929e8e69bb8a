name,figure,value
fre,bench_accepted,9241
fre,bench_bank_forward_limit_passes,2
fre,bench_bist_cycles,10531
fre,bench_bist_lane_merged_after,3
fre,bench_bist_lane_merged_before,4
fre,bench_clear_cycles,262
fre,bench_commands,15622
fre,bench_complete,2478
fre,bench_core_cycles,5347
fre,bench_crossing_answered_done,77
fre,bench_crossing_answered_reset,13
fre,bench_dropped,0
fre,bench_latency_cycles,9
fre,bench_latency_max_cycles,39
fre,bench_latency_spread_cycles,0
fre,bench_out_of_ranges,85
fre,bench_overlap,3818
fre,bench_ring_latency_max_cycles,0
fre,bench_ring_reset_tries,2
fre,bench_starvation_passes,2
fre,bench_starvation_wait_cycles,36
fre,bench_stream_gap_cycles,1
fre,bench_throughput_milli,3115
fre,bench_verdicts,15622
fre,cell_area_um2,8475.81
fre,core_area_um2,37506.5
fre,die_area_um2,38359.9
fre,die_aspect,1.40033
fre,excepted_endpoints,5721
fre,exceptions,22
fre,hold_slack_ns,0.005421
fre,max_delays_ns,7.6
fre,period_ns,1
fre,power_mw,98.5612
fre,setup_slack_ns,0.004285
fre,synth_cells,53191
fre,timed_endpoints,92573
fre,wire_length_um,506402
