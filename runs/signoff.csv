name,figure,value
mgw,bench_copy_granules_per_cycle,1
mgw,bench_idle_end_ns,5155.5
mgw,bench_idle_start_ns,715.5
mgw,bench_inbound_drop_flits_per_cycle,1
mgw,bench_inbound_flits_per_cycle,0.7519
mgw,bench_load_end_ns,11795.9
mgw,bench_load_start_ns,9133.7
mgw,bench_read_granules_per_cycle,0.9998
mgw,bench_read_latency_cycles,9
mgw,bench_transform_latency_cycles,13
mgw,cell_area_um2,14217.4
mgw,core_area_um2,32978.2
mgw,die_area_um2,33783.6
mgw,excepted_endpoints,680
mgw,exceptions,32
mgw,hold_slack_ns,0.013999
mgw,max_delays_ns,1.888
mgw,period_ns,0.888
mgw,power_mw,75.18
mgw,setup_slack_ns,0.022719
mgw,synth_cells,74355
mgw,timed_endpoints,89983
mgw,wire_length_um,642929
mgw-base2,bench_copy_granules_per_cycle,1
mgw-base2,bench_idle_end_ns,5155.5
mgw-base2,bench_idle_start_ns,715.5
mgw-base2,bench_inbound_drop_flits_per_cycle,1
mgw-base2,bench_inbound_flits_per_cycle,0.7519
mgw-base2,bench_load_end_ns,11795.9
mgw-base2,bench_load_start_ns,9133.7
mgw-base2,bench_read_granules_per_cycle,0.9998
mgw-base2,bench_read_latency_cycles,9
mgw-base2,bench_transform_latency_cycles,13
mgw-base2,cell_area_um2,12584.9
mgw-base2,core_area_um2,32978.2
mgw-base2,die_area_um2,33783.6
mgw-base2,excepted_endpoints,680
mgw-base2,exceptions,32
mgw-base2,hold_slack_ns,0.011219
mgw-base2,max_delays_ns,1.888
mgw-base2,period_ns,0.888
mgw-base2,power_mw,68.1799
mgw-base2,setup_slack_ns,0.085471
mgw-base2,synth_cells,60225
mgw-base2,timed_endpoints,90743
mgw-base2,wire_length_um,591503
mgw-rev2,bench_copy_granules_per_cycle,1
mgw-rev2,bench_idle_end_ns,5155.5
mgw-rev2,bench_idle_start_ns,715.5
mgw-rev2,bench_inbound_drop_flits_per_cycle,1
mgw-rev2,bench_inbound_flits_per_cycle,0.7519
mgw-rev2,bench_load_end_ns,11795.9
mgw-rev2,bench_load_start_ns,9133.7
mgw-rev2,bench_read_granules_per_cycle,0.9998
mgw-rev2,bench_read_latency_cycles,9
mgw-rev2,bench_transform_latency_cycles,13
mgw-rev2,cell_area_um2,14227.3
mgw-rev2,core_area_um2,32978.2
mgw-rev2,die_area_um2,33783.6
mgw-rev2,excepted_endpoints,680
mgw-rev2,exceptions,32
mgw-rev2,hold_slack_ns,0.013866
mgw-rev2,max_delays_ns,1.888
mgw-rev2,period_ns,0.888
mgw-rev2,power_mw,75.183
mgw-rev2,setup_slack_ns,0.022719
mgw-rev2,synth_cells,74120
mgw-rev2,timed_endpoints,89983
mgw-rev2,wire_length_um,643667
mgw-rev3,bench_copy_granules_per_cycle,1
mgw-rev3,bench_idle_end_ns,5155.5
mgw-rev3,bench_idle_start_ns,715.5
mgw-rev3,bench_inbound_drop_flits_per_cycle,1
mgw-rev3,bench_inbound_flits_per_cycle,0.7519
mgw-rev3,bench_load_end_ns,11795.9
mgw-rev3,bench_load_start_ns,9133.7
mgw-rev3,bench_read_granules_per_cycle,0.9998
mgw-rev3,bench_read_latency_cycles,9
mgw-rev3,bench_transform_latency_cycles,13
mgw-rev3,cell_area_um2,12584.9
mgw-rev3,core_area_um2,32978.2
mgw-rev3,die_area_um2,33783.6
mgw-rev3,excepted_endpoints,680
mgw-rev3,exceptions,32
mgw-rev3,hold_slack_ns,0.010605
mgw-rev3,max_delays_ns,1.888
mgw-rev3,period_ns,0.888
mgw-rev3,power_mw,68.1809
mgw-rev3,setup_slack_ns,0.076771
mgw-rev3,synth_cells,60097
mgw-rev3,timed_endpoints,90743
mgw-rev3,wire_length_um,591963
mgw-rev4,bench_copy_granules_per_cycle,1
mgw-rev4,bench_idle_end_ns,5155.5
mgw-rev4,bench_idle_start_ns,715.5
mgw-rev4,bench_inbound_drop_flits_per_cycle,1
mgw-rev4,bench_inbound_flits_per_cycle,0.6224
mgw-rev4,bench_load_end_ns,11856.3
mgw-rev4,bench_load_start_ns,9133.7
mgw-rev4,bench_read_granules_per_cycle,0.9998
mgw-rev4,bench_read_latency_cycles,9
mgw-rev4,bench_transform_latency_cycles,13
mgw-rev4,cell_area_um2,12641.3
mgw-rev4,core_area_um2,32978.2
mgw-rev4,die_area_um2,33783.6
mgw-rev4,excepted_endpoints,680
mgw-rev4,exceptions,32
mgw-rev4,hold_slack_ns,0.0106
mgw-rev4,max_delays_ns,1.888
mgw-rev4,period_ns,0.888
mgw-rev4,power_mw,67.9692
mgw-rev4,setup_slack_ns,0.048929
mgw-rev4,synth_cells,59836
mgw-rev4,timed_endpoints,90818
mgw-rev4,wire_length_um,593593
