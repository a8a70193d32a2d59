name,figure,value
megaflow_cache,bench_command_mps,200
megaflow_cache,bench_cycles,17302
megaflow_cache,bench_full_rate_result_mps,1062.7
megaflow_cache,bench_full_rate_results_per_cycle,1
megaflow_cache,bench_latency_cycles,13
megaflow_cache,bench_lookup_mps,595.1
megaflow_cache,bench_result_ready_toggle_taken_per_cycle,0.5
megaflow_cache,bench_workload_end_ns,15859.6
megaflow_cache,bench_workload_latency_max_cycles,15
megaflow_cache,bench_workload_start_ns,6261.4
megaflow_cache,cell_area_um2,4965.66
megaflow_cache,core_area_um2,167986
megaflow_cache,die_area_um2,169993
megaflow_cache,excepted_endpoints,452
megaflow_cache,exceptions,22
megaflow_cache,hold_slack_ns,0.010507
megaflow_cache,max_delays_ns,2.441
megaflow_cache,multicycles,26
megaflow_cache,period_ns,0.941
megaflow_cache,power_mw,327.383
megaflow_cache,setup_slack_ns,0.0079
megaflow_cache,synth_cells,11611
megaflow_cache,timed_endpoints,28636
megaflow_cache,wire_length_um,1.00035e+06
megaflow_cache_eco,bench_command_mps,200
megaflow_cache_eco,bench_cycles,17302
megaflow_cache_eco,bench_full_rate_result_mps,1062.7
megaflow_cache_eco,bench_full_rate_results_per_cycle,1
megaflow_cache_eco,bench_latency_cycles,13
megaflow_cache_eco,bench_lookup_mps,595.1
megaflow_cache_eco,bench_result_ready_toggle_taken_per_cycle,0.5
megaflow_cache_eco,bench_seeded_latency_cycles,13
megaflow_cache_eco,bench_workload_end_ns,15859.6
megaflow_cache_eco,bench_workload_latency_max_cycles,15
megaflow_cache_eco,bench_workload_start_ns,6261.4
megaflow_cache_eco,cell_area_um2,4966.5
megaflow_cache_eco,core_area_um2,167986
megaflow_cache_eco,die_area_um2,169993
megaflow_cache_eco,excepted_endpoints,452
megaflow_cache_eco,exceptions,22
megaflow_cache_eco,hold_slack_ns,0.010631
megaflow_cache_eco,max_delays_ns,2.441
megaflow_cache_eco,multicycles,26
megaflow_cache_eco,period_ns,0.941
megaflow_cache_eco,power_mw,333.985
megaflow_cache_eco,setup_slack_ns,0.006434
megaflow_cache_eco,synth_cells,11611
megaflow_cache_eco,timed_endpoints,28636
megaflow_cache_eco,wire_length_um,1.00013e+06
tuple_engine,bench_command_mps,200
tuple_engine,bench_cycles,17302
tuple_engine,bench_full_rate_result_mps,1062.7
tuple_engine,bench_full_rate_results_per_cycle,1
tuple_engine,bench_latency_cycles,13
tuple_engine,bench_lookup_mps,595.1
tuple_engine,bench_result_ready_toggle_taken_per_cycle,0.5
tuple_engine,bench_workload_end_ns,15859.6
tuple_engine,bench_workload_latency_max_cycles,15
tuple_engine,bench_workload_start_ns,6261.4
tuple_engine,cell_area_um2,1428.74
tuple_engine,core_area_um2,13957.2
tuple_engine,die_area_um2,14483.1
tuple_engine,excepted_endpoints,484
tuple_engine,exceptions,18
tuple_engine,hold_slack_ns,0.007043
tuple_engine,max_delays_ns,1.332
tuple_engine,period_ns,0.941
tuple_engine,power_mw,37.5266
tuple_engine,setup_slack_ns,0.029522
tuple_engine,synth_cells,5451
tuple_engine,timed_endpoints,11588
tuple_engine,wire_length_um,128251
tuple_engine_eco,bench_command_mps,200
tuple_engine_eco,bench_cycles,17302
tuple_engine_eco,bench_full_rate_result_mps,1062.7
tuple_engine_eco,bench_full_rate_results_per_cycle,1
tuple_engine_eco,bench_latency_cycles,13
tuple_engine_eco,bench_lookup_mps,595.1
tuple_engine_eco,bench_result_ready_toggle_taken_per_cycle,0.5
tuple_engine_eco,bench_seeded_latency_cycles,13
tuple_engine_eco,bench_workload_end_ns,15859.6
tuple_engine_eco,bench_workload_latency_max_cycles,15
tuple_engine_eco,bench_workload_start_ns,6261.4
tuple_engine_eco,cell_area_um2,1617.56
tuple_engine_eco,core_area_um2,13957.2
tuple_engine_eco,die_area_um2,14483.1
tuple_engine_eco,excepted_endpoints,484
tuple_engine_eco,exceptions,18
tuple_engine_eco,hold_slack_ns,0.008736
tuple_engine_eco,max_delays_ns,1.332
tuple_engine_eco,period_ns,0.941
tuple_engine_eco,power_mw,38.3504
tuple_engine_eco,setup_slack_ns,0.024648
tuple_engine_eco,synth_cells,6417
tuple_engine_eco,timed_endpoints,11718
tuple_engine_eco,wire_length_um,171338
