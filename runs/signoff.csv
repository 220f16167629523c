name,figure,value
baltrum_slice,bench_cycles,5432
baltrum_slice,bench_merges_per_cycle,1
baltrum_slice,bench_slice_merges_per_cycle,1
baltrum_slice,bench_slice_merges_per_cycle_free,1
baltrum_slice,bench_slice_release_per_cycle,1
baltrum_slice,cell_area_um2,6279.04
baltrum_slice,core_area_um2,13553.6
baltrum_slice,die_area_um2,13631
baltrum_slice,excepted_endpoints,0
baltrum_slice,exceptions,2
baltrum_slice,hold_slack_ns,0.004259
baltrum_slice,period_ns,1.25
baltrum_slice,power_mw,48.8421
baltrum_slice,setup_slack_ns,0.001122
baltrum_slice,synth_cells,39090
baltrum_slice,timed_endpoints,32126
baltrum_slice,wire_length_um,334141
baltrum_top,bench_axi_read_cycles,6
baltrum_top,bench_axi_write_cycles,6
baltrum_top,bench_cycles,5000
baltrum_top,bench_idle_end_ns,539
baltrum_top,bench_idle_latency_pair0,10
baltrum_top,bench_idle_latency_pair1,10
baltrum_top,bench_idle_latency_pair2,10
baltrum_top,bench_idle_latency_pair3,10
baltrum_top,bench_idle_start_ns,39
baltrum_top,bench_merge_stream_requests_per_cycle_free,1
baltrum_top,bench_merges_per_cycle,1
baltrum_top,bench_random_requests_per_cycle,3.93
baltrum_top,bench_ready_clk_edge_after_release_first,12
baltrum_top,bench_ready_clk_edge_after_release_last,13
baltrum_top,bench_ready_latest_edge_in_reset,2
baltrum_top,bench_requests_per_cycle,4
baltrum_top,bench_stream_cube_requests_free,12
baltrum_top,bench_stream_dispatch_gap_max,23
baltrum_top,bench_workload_end_ns,6650
baltrum_top,bench_workload_start_ns,400
baltrum_top,cell_area_um2,4414.9
baltrum_top,core_area_um2,139121
baltrum_top,die_area_um2,139932
baltrum_top,excepted_endpoints,16
baltrum_top,exceptions,12
baltrum_top,hold_slack_ns,0.00495
baltrum_top,max_delays_ns,13.75
baltrum_top,period_ns,1.25
baltrum_top,power_mw,405.316
baltrum_top,setup_slack_ns,0.005527
baltrum_top,synth_cells,16301
baltrum_top,timed_endpoints,29110
baltrum_top,wire_length_um,556645
