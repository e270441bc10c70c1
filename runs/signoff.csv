name,figure,value
ibuf_slice,bench_class_share_two_to_one,0.6667
ibuf_slice,bench_cycles,6936
ibuf_slice,bench_drain65_read_words_per_cycle,0.9804
ibuf_slice,bench_drain65_write_words_per_cycle,0.9804
ibuf_slice,bench_next_offer_sop_to_shown_cycles,6
ibuf_slice,bench_next_offer_takes_per_cycle,0.5
ibuf_slice,bench_passthrough_cycles,2
ibuf_slice,bench_port_visits_most_ahead,144
ibuf_slice,bench_queue1500_read_words_per_cycle,1
ibuf_slice,bench_read_words_per_cycle,1
ibuf_slice,bench_single_queue_read_words_per_cycle,1
ibuf_slice,bench_steady_end_ns,6732.7
ibuf_slice,bench_steady_start_ns,4510.7
ibuf_slice,bench_workload_drop_fraction,0.6823
ibuf_slice,bench_workload_packets_per_cycle,0.3305
ibuf_slice,bench_workload_read_words_per_cycle,0.25
ibuf_slice,bench_workload_write_words_per_cycle,0.6615
ibuf_slice,bench_write_words_per_cycle,1
ibuf_slice,cell_area_um2,7264.57
ibuf_slice,core_area_um2,37333.5
ibuf_slice,die_area_um2,38395
ibuf_slice,excepted_endpoints,0
ibuf_slice,exceptions,1
ibuf_slice,hold_slack_ns,0.00364
ibuf_slice,period_ns,1.111
ibuf_slice,power_mw,111.752
ibuf_slice,setup_slack_ns,-0.021341
ibuf_slice,synth_cells,46649
ibuf_slice,timed_endpoints,32994
ibuf_slice,wire_length_um,723951
ibuf_top,bench_credits_uplink_words_per_cycle,1.9987
ibuf_top,bench_cycles,7688
ibuf_top,bench_empty_queue_latency_cycles,12
ibuf_top,bench_two_slice_words_per_cycle,2
ibuf_top,bench_uplink_words_per_cycle,2
ibuf_top,bench_window_end_ns,2830.8
ibuf_top,bench_window_start_ns,608.8
ibuf_top,cell_area_um2,6715.72
ibuf_top,core_area_um2,404190
ibuf_top,die_area_um2,407172
ibuf_top,excepted_endpoints,16
ibuf_top,exceptions,3
ibuf_top,hold_slack_ns,-0.032164
ibuf_top,max_delays_ns,1.111
ibuf_top,period_ns,1.111
ibuf_top,power_mw,914.027
ibuf_top,setup_slack_ns,-0.120773
ibuf_top,synth_cells,30038
ibuf_top,timed_endpoints,29424
ibuf_top,wire_length_um,1.2941e+06
