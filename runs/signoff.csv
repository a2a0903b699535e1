name,figure,value
marinera,bench_bytes_per_cycle,30.89
marinera,bench_cycles,7661
marinera,bench_idle_from_ns,832.1
marinera,bench_idle_to_ns,3052.1
marinera,bench_peak_tags,124
marinera,bench_reassembly_latency_cycles,13
marinera,bench_workload_from_ns,1167.7
marinera,bench_workload_to_ns,6356.3
marinera,cell_area_um2,9731.89
marinera,core_area_um2,42943.6
marinera,die_area_um2,43859.5
marinera,excepted_endpoints,4582
marinera,exceptions,26
marinera,hold_slack_ns,0.010541
marinera,max_delays_ns,26.776
marinera,period_ns,0.888
marinera,power_mw,97.3714
marinera,setup_slack_ns,0.03171
marinera,synth_cells,49728
marinera,timed_endpoints,64717
marinera,wire_length_um,691887
