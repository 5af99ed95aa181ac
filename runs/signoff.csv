name,figure,value
genkwa_itp,bench_cycles,7266
genkwa_itp,bench_lookup_latency_cycles,6
genkwa_itp,bench_predictions_per_cycle,2
genkwa_itp,bench_workload_end_ns,8476.9
genkwa_itp,bench_workload_start_ns,4078.1
genkwa_itp,cell_area_um2,4693.24
genkwa_itp,core_area_um2,32517.4
genkwa_itp,die_area_um2,34137.3
genkwa_itp,excepted_endpoints,361
genkwa_itp,exceptions,10
genkwa_itp,hold_slack_ns,0.006865
genkwa_itp,max_delays_ns,6.5
genkwa_itp,period_ns,1.25
genkwa_itp,power_mw,57.8744
genkwa_itp,setup_slack_ns,0.107652
genkwa_itp,synth_cells,21039
genkwa_itp,timed_endpoints,35398
genkwa_itp,wire_length_um,420373
genkwa_itp-900,bench_cycles,7369
genkwa_itp-900,bench_lookup_latency_cycles,6
genkwa_itp-900,bench_predictions_per_cycle,2
genkwa_itp-900,bench_workload_end_ns,7664.4
genkwa_itp-900,bench_workload_start_ns,3631.2
genkwa_itp-900,cell_area_um2,4679.45
genkwa_itp-900,core_area_um2,32517.4
genkwa_itp-900,die_area_um2,34137.3
genkwa_itp-900,excepted_endpoints,361
genkwa_itp-900,exceptions,10
genkwa_itp-900,hold_slack_ns,0.008597
genkwa_itp-900,max_delays_ns,6.222
genkwa_itp-900,period_ns,1.111
genkwa_itp-900,power_mw,64.9375
genkwa_itp-900,setup_slack_ns,0.019508
genkwa_itp-900,synth_cells,21039
genkwa_itp-900,timed_endpoints,35398
genkwa_itp-900,wire_length_um,417171
genkwa_itp-a1,bench_cycles,7288
genkwa_itp-a1,bench_lookup_latency_cycles,6
genkwa_itp-a1,bench_predictions_per_cycle,2
genkwa_itp-a1,bench_workload_end_ns,8504.5
genkwa_itp-a1,bench_workload_start_ns,4078.1
genkwa_itp-a1,cell_area_um2,4693.24
genkwa_itp-a1,core_area_um2,32517.4
genkwa_itp-a1,die_area_um2,34137.3
genkwa_itp-a1,excepted_endpoints,361
genkwa_itp-a1,exceptions,10
genkwa_itp-a1,hold_slack_ns,0.006886
genkwa_itp-a1,max_delays_ns,6.5
genkwa_itp-a1,period_ns,1.25
genkwa_itp-a1,power_mw,57.8654
genkwa_itp-a1,setup_slack_ns,0.107682
genkwa_itp-a1,synth_cells,20690
genkwa_itp-a1,timed_endpoints,35406
genkwa_itp-a1,wire_length_um,421391
genkwa_itp-compact,bench_cycles,7266
genkwa_itp-compact,bench_lookup_latency_cycles,6
genkwa_itp-compact,bench_predictions_per_cycle,2
genkwa_itp-compact,bench_workload_end_ns,8476.9
genkwa_itp-compact,bench_workload_start_ns,4078.1
genkwa_itp-compact,cell_area_um2,4677.98
genkwa_itp-compact,core_area_um2,23410.1
genkwa_itp-compact,die_area_um2,24787.4
genkwa_itp-compact,excepted_endpoints,361
genkwa_itp-compact,exceptions,10
genkwa_itp-compact,hold_slack_ns,0.011837
genkwa_itp-compact,max_delays_ns,6.5
genkwa_itp-compact,period_ns,1.25
genkwa_itp-compact,power_mw,57.4999
genkwa_itp-compact,setup_slack_ns,0.192403
genkwa_itp-compact,synth_cells,21039
genkwa_itp-compact,timed_endpoints,35242
genkwa_itp-compact,wire_length_um,395475
genkwa_itp-compact-a1,bench_cycles,7288
genkwa_itp-compact-a1,bench_lookup_latency_cycles,6
genkwa_itp-compact-a1,bench_predictions_per_cycle,2
genkwa_itp-compact-a1,bench_workload_end_ns,8504.5
genkwa_itp-compact-a1,bench_workload_start_ns,4078.1
genkwa_itp-compact-a1,cell_area_um2,4677.98
genkwa_itp-compact-a1,core_area_um2,23410.1
genkwa_itp-compact-a1,die_area_um2,24787.4
genkwa_itp-compact-a1,excepted_endpoints,361
genkwa_itp-compact-a1,exceptions,10
genkwa_itp-compact-a1,hold_slack_ns,0.011842
genkwa_itp-compact-a1,max_delays_ns,6.5
genkwa_itp-compact-a1,period_ns,1.25
genkwa_itp-compact-a1,power_mw,57.4899
genkwa_itp-compact-a1,setup_slack_ns,0.192767
genkwa_itp-compact-a1,synth_cells,20690
genkwa_itp-compact-a1,timed_endpoints,35250
genkwa_itp-compact-a1,wire_length_um,396220
