name,figure,value
tme_entry,bench_alias_percent_random_keys,0.12
tme_entry,bench_alias_percent_reset_keys,0.12
tme_entry,bench_aliased_headers_random_keys,2
tme_entry,bench_aliased_headers_reset_keys,2
tme_entry,bench_compaction_latency_cycles,61
tme_entry,bench_cycles_per_request,1.999
tme_entry,bench_cycles_per_request_compaction,16.013
tme_entry,bench_cycles_per_request_one_pass,1.997
tme_entry,bench_cycles_per_request_random_keys,1.999
tme_entry,bench_cycles_per_request_reset_keys,1.999
tme_entry,bench_latency_cycles,13
tme_entry,bench_one_pass_end_ns,11251.7
tme_entry,bench_post_wait_cycles,14379
tme_entry,bench_post_wait_cycles_fill,436
tme_entry,bench_post_wait_cycles_first_move,30
tme_entry,bench_post_wait_cycles_longest_chain,14379
tme_entry,bench_reissue_latency_cycles,21
tme_entry,bench_reissues,4
tme_entry,bench_reissues_random_keys,2
tme_entry,bench_reissues_reset_keys,2
tme_entry,bench_wildcard_percent_random_keys,19.5
tme_entry,bench_wildcard_percent_reset_keys,17.8
tme_entry,cell_area_um2,3914.67
tme_entry,core_area_um2,12322.8
tme_entry,die_area_um2,12580.3
tme_entry,excepted_endpoints,0
tme_entry,exceptions,3
tme_entry,hold_slack_ns,0.010281
tme_entry,period_ns,1.111
tme_entry,power_mw,20.0101
tme_entry,setup_slack_ns,0.01431
tme_entry,synth_cells,19395
tme_entry,timed_endpoints,19338
tme_entry,wire_length_um,232762
tme_entry_eco,bench_alias_percent_random_keys,0.12
tme_entry_eco,bench_alias_percent_reset_keys,0.12
tme_entry_eco,bench_aliased_headers_random_keys,2
tme_entry_eco,bench_aliased_headers_reset_keys,2
tme_entry_eco,bench_compaction_latency_cycles,61
tme_entry_eco,bench_cycles_per_request,1.999
tme_entry_eco,bench_cycles_per_request_compaction,16.013
tme_entry_eco,bench_cycles_per_request_one_pass,1.997
tme_entry_eco,bench_cycles_per_request_random_keys,1.999
tme_entry_eco,bench_cycles_per_request_reset_keys,1.999
tme_entry_eco,bench_latency_cycles,13
tme_entry_eco,bench_one_pass_end_ns,11251.7
tme_entry_eco,bench_post_wait_cycles,14379
tme_entry_eco,bench_post_wait_cycles_fill,436
tme_entry_eco,bench_post_wait_cycles_first_move,30
tme_entry_eco,bench_post_wait_cycles_longest_chain,14379
tme_entry_eco,bench_reissue_latency_cycles,21
tme_entry_eco,bench_reissues,4
tme_entry_eco,bench_reissues_random_keys,2
tme_entry_eco,bench_reissues_reset_keys,2
tme_entry_eco,bench_wildcard_percent_random_keys,19.5
tme_entry_eco,bench_wildcard_percent_reset_keys,17.8
tme_entry_eco,cell_area_um2,3954.85
tme_entry_eco,core_area_um2,12322.8
tme_entry_eco,die_area_um2,12580.3
tme_entry_eco,excepted_endpoints,0
tme_entry_eco,exceptions,3
tme_entry_eco,hold_slack_ns,0.012997
tme_entry_eco,period_ns,1.111
tme_entry_eco,power_mw,19.9584
tme_entry_eco,setup_slack_ns,0.016037
tme_entry_eco,synth_cells,19395
tme_entry_eco,timed_endpoints,19342
tme_entry_eco,wire_length_um,247295
tme_slice,bench_alias_percent_random_keys,0.12
tme_slice,bench_alias_percent_reset_keys,0.12
tme_slice,bench_aliased_headers_random_keys,2
tme_slice,bench_aliased_headers_reset_keys,2
tme_slice,bench_compaction_latency_cycles,61
tme_slice,bench_cycles_per_request,1.999
tme_slice,bench_cycles_per_request_compaction,16.013
tme_slice,bench_cycles_per_request_one_pass,1.997
tme_slice,bench_cycles_per_request_random_keys,1.999
tme_slice,bench_cycles_per_request_reset_keys,1.999
tme_slice,bench_latency_cycles,13
tme_slice,bench_one_pass_end_ns,11251.7
tme_slice,bench_post_wait_cycles,14379
tme_slice,bench_post_wait_cycles_fill,436
tme_slice,bench_post_wait_cycles_first_move,30
tme_slice,bench_post_wait_cycles_longest_chain,14379
tme_slice,bench_reissue_latency_cycles,21
tme_slice,bench_reissues,4
tme_slice,bench_reissues_random_keys,2
tme_slice,bench_reissues_reset_keys,2
tme_slice,bench_wildcard_percent_random_keys,19.5
tme_slice,bench_wildcard_percent_reset_keys,17.8
tme_slice,cell_area_um2,4560.77
tme_slice,core_area_um2,17012.6
tme_slice,die_area_um2,17273
tme_slice,excepted_endpoints,0
tme_slice,exceptions,3
tme_slice,hold_slack_ns,0.010787
tme_slice,period_ns,1.111
tme_slice,power_mw,28.1041
tme_slice,setup_slack_ns,0.00231
tme_slice,synth_cells,22134
tme_slice,timed_endpoints,21030
tme_slice,wire_length_um,301057
tme_top,bench_alias_percent_random_keys,0.12
tme_top,bench_alias_percent_reset_keys,0.12
tme_top,bench_aliased_headers_random_keys,2
tme_top,bench_aliased_headers_reset_keys,2
tme_top,bench_compaction_latency_cycles,61
tme_top,bench_cycles_per_request,1.999
tme_top,bench_cycles_per_request_compaction,16.013
tme_top,bench_cycles_per_request_one_pass,1.997
tme_top,bench_cycles_per_request_random_keys,1.999
tme_top,bench_cycles_per_request_reset_keys,1.999
tme_top,bench_latency_cycles,13
tme_top,bench_one_pass_end_ns,11251.7
tme_top,bench_post_wait_cycles,14379
tme_top,bench_post_wait_cycles_fill,436
tme_top,bench_post_wait_cycles_first_move,30
tme_top,bench_post_wait_cycles_longest_chain,14379
tme_top,bench_reissue_latency_cycles,21
tme_top,bench_reissues,4
tme_top,bench_reissues_random_keys,2
tme_top,bench_reissues_reset_keys,2
tme_top,bench_wildcard_percent_random_keys,19.5
tme_top,bench_wildcard_percent_reset_keys,17.8
tme_top,cell_area_um2,2826.62
tme_top,core_area_um2,105189
tme_top,die_area_um2,106740
tme_top,die_aspect,1.5122
tme_top,excepted_endpoints,344
tme_top,exceptions,13
tme_top,hold_slack_ns,0.01273
tme_top,max_delays_ns,1
tme_top,period_ns,1.111
tme_top,power_mw,151.317
tme_top,setup_slack_ns,0.023356
tme_top,synth_cells,8896
tme_top,timed_endpoints,16364
tme_top,wire_length_um,458637
tme_top_eco,bench_alias_percent_random_keys,0.12
tme_top_eco,bench_alias_percent_reset_keys,0.12
tme_top_eco,bench_aliased_headers_random_keys,2
tme_top_eco,bench_aliased_headers_reset_keys,2
tme_top_eco,bench_compaction_latency_cycles,61
tme_top_eco,bench_cycles_per_request,1.999
tme_top_eco,bench_cycles_per_request_compaction,16.013
tme_top_eco,bench_cycles_per_request_one_pass,1.997
tme_top_eco,bench_cycles_per_request_random_keys,1.999
tme_top_eco,bench_cycles_per_request_reset_keys,1.999
tme_top_eco,bench_latency_cycles,13
tme_top_eco,bench_one_pass_end_ns,11251.7
tme_top_eco,bench_post_wait_cycles,14379
tme_top_eco,bench_post_wait_cycles_fill,436
tme_top_eco,bench_post_wait_cycles_first_move,30
tme_top_eco,bench_post_wait_cycles_longest_chain,14379
tme_top_eco,bench_reissue_latency_cycles,21
tme_top_eco,bench_reissues,4
tme_top_eco,bench_reissues_random_keys,2
tme_top_eco,bench_reissues_reset_keys,2
tme_top_eco,bench_wildcard_percent_random_keys,19.5
tme_top_eco,bench_wildcard_percent_reset_keys,17.8
tme_top_eco,cell_area_um2,2809.86
tme_top_eco,core_area_um2,105189
tme_top_eco,die_area_um2,106740
tme_top_eco,die_aspect,1.5122
tme_top_eco,excepted_endpoints,344
tme_top_eco,exceptions,13
tme_top_eco,hold_slack_ns,0.010543
tme_top_eco,max_delays_ns,1
tme_top_eco,period_ns,1.111
tme_top_eco,power_mw,151.298
tme_top_eco,setup_slack_ns,0.00972
tme_top_eco,synth_cells,8896
tme_top_eco,timed_endpoints,16364
tme_top_eco,wire_length_um,457776
