name,figure,value
cre,bench_aborted_pauses,5
cre,bench_cnt_errstatus,0
cre,bench_cnt_malformed,0
cre,bench_cnt_timeout,0
cre,bench_cnt_unexpected,0
cre,bench_cnt_unexpected_saturated,65535
cre,bench_completion_beats_sent,10165
cre,bench_completions_sent,7818
cre,bench_cpl_to_rel_cycles,11
cre,bench_cycles,5267
cre,bench_expected_1us_pct,75.2
cre,bench_full_rate_latency_bound_cycles,747
cre,bench_idle_end_ns,3118
cre,bench_idle_start_ns,1118
cre,bench_ingress_busy_1us_pct,75.3
cre,bench_ingress_busy_pct,100
cre,bench_meta_queue_row,4
cre,bench_num_tags,192
cre,bench_onestream_2_pct,100
cre,bench_onestream_4_pct,100
cre,bench_onestream_8_pct,100
cre,bench_onestream_pct,100
cre,bench_pause_ack_fall_cycles,4
cre,bench_rate_switches,52
cre,bench_rate_switches_outstanding,50
cre,bench_read64_rate_pct,53.8
cre,bench_reads_released,4913
cre,bench_ready_after_reset_ns,24
cre,bench_release_beats,9235
cre,bench_release_beats_due,9235
cre,bench_requests_accepted,4913
cre,bench_secondplace_retired,32
cre,bench_snapshot_reads_in_flight,240
cre,bench_tag_return_cycles,-1
cre,bench_throughput_1us_pct,75.3
cre,bench_throughput_pct,99.8
cre,bench_timeout_after_idle_cycles,199
cre,bench_timeout_sweep_ended,4
cre,bench_unaligned128_pct,99.8
cre,cell_area_um2,15708.5
cre,core_area_um2,72561.4
cre,die_area_um2,74974.2
cre,excepted_endpoints,1686
cre,exceptions,21
cre,hold_slack_ns,0.00941
cre,max_delays_ns,3
cre,period_ns,1
cre,power_mw,157.417
cre,setup_slack_ns,0.062589
cre,synth_cells,77674
cre,timed_endpoints,174452
cre,wire_length_um,1.43698e+06
