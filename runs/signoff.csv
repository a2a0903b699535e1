name,figure,value
marinera,bench_bytes_per_cycle,31.01
marinera,bench_cycles,7630
marinera,bench_idle_from_ns,832.1
marinera,bench_idle_to_ns,3052.1
marinera,bench_peak_tags,124
marinera,bench_reassembly_latency_cycles,13
marinera,bench_workload_from_ns,1164.2
marinera,bench_workload_to_ns,6331.4
marinera,cell_area_um2,9831.99
marinera,core_area_um2,41281.8
marinera,die_area_um2,42171.8
marinera,excepted_endpoints,4603
marinera,exceptions,26
marinera,hold_slack_ns,0.011424
marinera,max_delays_ns,26.776
marinera,period_ns,0.888
marinera,power_mw,97.1084
marinera,setup_slack_ns,0.037197
marinera,synth_cells,49996
marinera,timed_endpoints,64709
marinera,wire_length_um,680521
marinera_eco,bench_bytes_per_cycle,30.89
marinera_eco,bench_cycles,7661
marinera_eco,bench_idle_from_ns,832.1
marinera_eco,bench_idle_to_ns,3052.1
marinera_eco,bench_peak_tags,124
marinera_eco,bench_reassembly_latency_cycles,13
marinera_eco,bench_workload_from_ns,1167.7
marinera_eco,bench_workload_to_ns,6356.3
marinera_eco,cell_area_um2,9697.17
marinera_eco,core_area_um2,41281.8
marinera_eco,die_area_um2,42171.8
marinera_eco,excepted_endpoints,4545
marinera_eco,exceptions,26
marinera_eco,hold_slack_ns,0.010368
marinera_eco,max_delays_ns,26.776
marinera_eco,period_ns,0.888
marinera_eco,power_mw,96.8253
marinera_eco,setup_slack_ns,0.036861
marinera_eco,synth_cells,49522
marinera_eco,timed_endpoints,64651
marinera_eco,wire_length_um,675641
marinera_release15,bench_bytes_per_cycle,30.89
marinera_release15,bench_cycles,7661
marinera_release15,bench_idle_from_ns,832.1
marinera_release15,bench_idle_to_ns,3052.1
marinera_release15,bench_peak_tags,124
marinera_release15,bench_reassembly_latency_cycles,13
marinera_release15,bench_workload_from_ns,1167.7
marinera_release15,bench_workload_to_ns,6356.3
marinera_release15,cell_area_um2,9790.99
marinera_release15,core_area_um2,41281.8
marinera_release15,die_area_um2,42171.8
marinera_release15,excepted_endpoints,4597
marinera_release15,exceptions,26
marinera_release15,hold_slack_ns,0.012803
marinera_release15,max_delays_ns,26.776
marinera_release15,period_ns,0.888
marinera_release15,power_mw,96.8664
marinera_release15,setup_slack_ns,0.048682
marinera_release15,synth_cells,60117
marinera_release15,timed_endpoints,64655
marinera_release15,wire_length_um,680855
