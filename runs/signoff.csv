name,figure,value
crb,bench_held_line_latency_cycles,11
crb,bench_held_release_cycles,190
crb,bench_held_release_random_cycles,485
crb,bench_idle_end_ns,2280
crb,bench_idle_start_ns,398
crb,bench_latency_cycles,11
crb,bench_link_mbps,68013
crb,bench_workload_end_ns,3653
crb,bench_workload_start_ns,830
crb,cell_area_um2,11211.8
crb,core_area_um2,65294.7
crb,die_area_um2,66426
crb,excepted_endpoints,182
crb,exceptions,12
crb,hold_slack_ns,0.011043
crb,max_delays_ns,0.941
crb,period_ns,0.941
crb,power_mw,130.821
crb,setup_slack_ns,0.050767
crb,synth_cells,63721
crb,timed_endpoints,66858
crb,wire_length_um,1.13914e+06
crb-eco1,bench_held_line_latency_cycles,11
crb-eco1,bench_held_release_cycles,190
crb-eco1,bench_held_release_random_cycles,465
crb-eco1,bench_idle_end_ns,2280
crb-eco1,bench_idle_start_ns,398
crb-eco1,bench_latency_cycles,11
crb-eco1,bench_link_mbps,68013
crb-eco1,bench_short_read_mbps,32372
crb-eco1,bench_short_unaligned_mbps,32131
crb-eco1,bench_workload_end_ns,3653
crb-eco1,bench_workload_start_ns,830
crb-eco1,cell_area_um2,11711.2
crb-eco1,core_area_um2,65294.7
crb-eco1,die_area_um2,66426
crb-eco1,excepted_endpoints,182
crb-eco1,exceptions,12
crb-eco1,hold_slack_ns,0.009595
crb-eco1,max_delays_ns,0.941
crb-eco1,period_ns,0.941
crb-eco1,power_mw,131.157
crb-eco1,setup_slack_ns,0.052868
crb-eco1,synth_cells,65812
crb-eco1,timed_endpoints,69006
crb-eco1,wire_length_um,1.16743e+06
crb1k,bench_held_line_latency_cycles,11
crb1k,bench_held_release_cycles,190
crb1k,bench_held_release_random_cycles,460
crb1k,bench_idle_end_ns,2280
crb1k,bench_idle_start_ns,398
crb1k,bench_latency_cycles,11
crb1k,bench_link_mbps,68013
crb1k,bench_short_read_mbps,45342
crb1k,bench_short_unaligned_mbps,32182
crb1k,bench_workload_end_ns,3653
crb1k,bench_workload_start_ns,830
crb1k,cell_area_um2,13278.3
crb1k,core_area_um2,68447
crb1k,die_area_um2,69605.3
crb1k,excepted_endpoints,178
crb1k,exceptions,12
crb1k,hold_slack_ns,0.010666
crb1k,max_delays_ns,0.941
crb1k,period_ns,0.941
crb1k,power_mw,132.898
crb1k,setup_slack_ns,0.026743
crb1k,synth_cells,74439
crb1k,timed_endpoints,75204
crb1k,wire_length_um,1.3228e+06
crb1k-b0,bench_held_line_latency_cycles,11
crb1k-b0,bench_held_release_cycles,190
crb1k-b0,bench_held_release_random_cycles,460
crb1k-b0,bench_idle_end_ns,2280
crb1k-b0,bench_idle_start_ns,398
crb1k-b0,bench_latency_cycles,11
crb1k-b0,bench_link_mbps,68013
crb1k-b0,bench_short_read_mbps,45342
crb1k-b0,bench_short_unaligned_mbps,32182
crb1k-b0,bench_workload_end_ns,3653
crb1k-b0,bench_workload_start_ns,830
crb1k-b0,cell_area_um2,13257.8
crb1k-b0,core_area_um2,68447
crb1k-b0,die_area_um2,69605.3
crb1k-b0,excepted_endpoints,180
crb1k-b0,exceptions,12
crb1k-b0,hold_slack_ns,0.011299
crb1k-b0,max_delays_ns,0.941
crb1k-b0,period_ns,0.941
crb1k-b0,power_mw,132.802
crb1k-b0,setup_slack_ns,0.056715
crb1k-b0,synth_cells,73013
crb1k-b0,timed_endpoints,75215
crb1k-b0,wire_length_um,1.29635e+06
crb1k-metal1,bench_held_line_latency_cycles,11
crb1k-metal1,bench_held_release_cycles,190
crb1k-metal1,bench_held_release_random_cycles,460
crb1k-metal1,bench_idle_end_ns,2280
crb1k-metal1,bench_idle_start_ns,398
crb1k-metal1,bench_latency_cycles,11
crb1k-metal1,bench_link_mbps,68013
crb1k-metal1,bench_short_read_mbps,45342
crb1k-metal1,bench_short_unaligned_mbps,32182
crb1k-metal1,bench_workload_end_ns,3653
crb1k-metal1,bench_workload_start_ns,830
crb1k-metal1,cell_area_um2,13309.2
crb1k-metal1,core_area_um2,68447
crb1k-metal1,die_area_um2,69605.3
crb1k-metal1,excepted_endpoints,180
crb1k-metal1,exceptions,12
crb1k-metal1,hold_slack_ns,0.008795
crb1k-metal1,max_delays_ns,0.941
crb1k-metal1,period_ns,0.941
crb1k-metal1,power_mw,132.59
crb1k-metal1,setup_slack_ns,0.031093
crb1k-metal1,synth_cells,74407
crb1k-metal1,timed_endpoints,75215
crb1k-metal1,wire_length_um,1.28593e+06
