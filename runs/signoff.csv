name,figure,value
marinera,bench_bytes_per_cycle,30.89
marinera,bench_cycles,7661
marinera,bench_idle_from_ns,832.1
marinera,bench_idle_to_ns,3052.1
marinera,bench_peak_tags,124
marinera,bench_reassembly_latency_cycles,13
marinera,bench_workload_from_ns,1167.7
marinera,bench_workload_to_ns,6356.3
marinera,cell_area_um2,9691.22
marinera,core_area_um2,41281.8
marinera,die_area_um2,42171.8
marinera,excepted_endpoints,4537
marinera,exceptions,26
marinera,hold_slack_ns,0.010703
marinera,max_delays_ns,26.776
marinera,period_ns,0.888
marinera,power_mw,96.8155
marinera,setup_slack_ns,0.036861
marinera,synth_cells,49728
marinera,timed_endpoints,64643
marinera,wire_length_um,671893
