name,figure,value
cre,bench_aborted_pauses,5
cre,bench_cnt_errstatus,0
cre,bench_cnt_malformed,0
cre,bench_cnt_timeout,0
cre,bench_cnt_unexpected,0
cre,bench_cnt_unexpected_saturated,65535
cre,bench_completion_beats_sent,9791
cre,bench_completions_sent,7436
cre,bench_cpl_to_rel_cycles,11
cre,bench_cycles,5270
cre,bench_expected_1us_pct,75.2
cre,bench_full_rate_latency_bound_cycles,747
cre,bench_idle_end_ns,2998
cre,bench_idle_start_ns,998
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
cre,bench_read64_16s_l150_rate_pct,50
cre,bench_read64_16s_l20_rate_pct,50
cre,bench_read64_16s_l300_rate_pct,50
cre,bench_read64_1s_l150_rate_pct,50
cre,bench_read64_1s_l20_rate_pct,50
cre,bench_read64_1s_l300_rate_pct,50
cre,bench_read64_rate_pct,50
cre,bench_reads_released,4741
cre,bench_ready_after_reset_ns,22
cre,bench_release_beats,8918
cre,bench_release_beats_due,8918
cre,bench_requests_accepted,4741
cre,bench_secondplace_retired,32
cre,bench_snapshot_reads_in_flight,238
cre,bench_tag_return_cycles,-1
cre,bench_throughput_1us_pct,75.3
cre,bench_throughput_pct,99.8
cre,bench_timeout_after_idle_cycles,200
cre,bench_timeout_sweep_ended,3
cre,bench_unaligned128_l150_pct,100
cre,bench_unaligned128_l20_pct,100
cre,bench_unaligned128_l300_pct,100
cre,bench_unaligned128_pct,100
cre,cell_area_um2,15651.2
cre,core_area_um2,72655.6
cre,die_area_um2,75070.1
cre,excepted_endpoints,1680
cre,exceptions,21
cre,hold_slack_ns,0.007096
cre,max_delays_ns,3
cre,period_ns,1
cre,power_mw,156.322
cre,setup_slack_ns,0.024791
cre,synth_cells,77952
cre,timed_endpoints,174589
cre,wire_length_um,1.44132e+06
