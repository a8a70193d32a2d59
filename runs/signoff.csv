name,figure,value
tuple_engine,bench_command_mps,200
tuple_engine,bench_cycles,17283
tuple_engine,bench_latency_cycles,11
tuple_engine,bench_lookup_mps,595.1
tuple_engine,bench_workload_end_ns,15843.6
tuple_engine,bench_workload_start_ns,6245.4
tuple_engine,cell_area_um2,1442.62
tuple_engine,core_area_um2,13957.2
tuple_engine,die_area_um2,14483.1
tuple_engine,excepted_endpoints,476
tuple_engine,exceptions,18
tuple_engine,hold_slack_ns,0.008611
tuple_engine,max_delays_ns,1.332
tuple_engine,period_ns,0.941
tuple_engine,power_mw,44.3166
tuple_engine,setup_slack_ns,0.179043
tuple_engine,synth_cells,5428
tuple_engine,timed_endpoints,11564
tuple_engine,wire_length_um,121485
