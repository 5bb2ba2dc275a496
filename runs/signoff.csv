name,figure,value
crb,bench_held_line_latency_cycles,11
crb,bench_held_release_cycles,190
crb,bench_held_release_random_cycles,472
crb,bench_idle_end_ns,2373
crb,bench_idle_start_ns,491
crb,bench_latency_cycles,11
crb,bench_link_mbps,68013
crb,bench_workload_end_ns,3650
crb,bench_workload_start_ns,827
crb,cell_area_um2,11376.4
crb,core_area_um2,65294.7
crb,die_area_um2,66426
crb,excepted_endpoints,180
crb,exceptions,12
crb,hold_slack_ns,0.001374
crb,max_delays_ns,0.941
crb,period_ns,0.941
crb,power_mw,131.214
crb,setup_slack_ns,0.032563
crb,synth_cells,64060
crb,timed_endpoints,66853
crb,wire_length_um,1.15054e+06
crb-eco1,bench_idle_end_ns,2377
crb-eco1,bench_idle_start_ns,495
crb-eco1,bench_latency_cycles,11
crb-eco1,bench_link_mbps,68013
crb-eco1,bench_short_read_mbps,32372
crb-eco1,bench_short_unaligned_mbps,32215
crb-eco1,bench_workload_end_ns,3650
crb-eco1,bench_workload_start_ns,827
crb-eco1,cell_area_um2,11448.1
crb-eco1,core_area_um2,65277.8
crb-eco1,die_area_um2,66409
crb-eco1,excepted_endpoints,180
crb-eco1,exceptions,12
crb-eco1,hold_slack_ns,0.006455
crb-eco1,max_delays_ns,0.941
crb-eco1,period_ns,0.941
crb-eco1,power_mw,131.323
crb-eco1,setup_slack_ns,0.038926
crb-eco1,synth_cells,64480
crb-eco1,timed_endpoints,66843
crb-eco1,wire_length_um,1.16587e+06
crb1k,bench_held_line_latency_cycles,11
crb1k,bench_held_release_cycles,190
crb1k,bench_held_release_random_cycles,508
crb1k,bench_idle_end_ns,2373
crb1k,bench_idle_start_ns,491
crb1k,bench_latency_cycles,11
crb1k,bench_link_mbps,68013
crb1k,bench_short_read_mbps,45342
crb1k,bench_short_unaligned_mbps,32173
crb1k,bench_workload_end_ns,3650
crb1k,bench_workload_start_ns,827
crb1k,cell_area_um2,13188.4
crb1k,core_area_um2,68337.5
crb1k,die_area_um2,69494.8
crb1k,excepted_endpoints,176
crb1k,exceptions,12
crb1k,hold_slack_ns,0.011342
crb1k,max_delays_ns,0.941
crb1k,period_ns,0.941
crb1k,power_mw,131.811
crb1k,setup_slack_ns,0.022708
crb1k,synth_cells,72857
crb1k,timed_endpoints,75199
crb1k,wire_length_um,1.29213e+06
crb1k-b0,bench_idle_end_ns,2377
crb1k-b0,bench_idle_start_ns,495
crb1k-b0,bench_latency_cycles,11
crb1k-b0,bench_link_mbps,68013
crb1k-b0,bench_short_read_mbps,45342
crb1k-b0,bench_short_unaligned_mbps,32173
crb1k-b0,bench_workload_end_ns,3650
crb1k-b0,bench_workload_start_ns,827
crb1k-b0,cell_area_um2,12415.8
crb1k-b0,core_area_um2,66995.6
crb1k-b0,die_area_um2,68141.5
crb1k-b0,excepted_endpoints,176
crb1k-b0,exceptions,12
crb1k-b0,hold_slack_ns,0.010592
crb1k-b0,max_delays_ns,0.941
crb1k-b0,period_ns,0.941
crb1k-b0,power_mw,131.594
crb1k-b0,setup_slack_ns,0.047254
crb1k-b0,synth_cells,68102
crb1k-b0,timed_endpoints,71007
crb1k-b0,wire_length_um,1.22133e+06
crb1k-metal1,bench_idle_end_ns,2377
crb1k-metal1,bench_idle_start_ns,495
crb1k-metal1,bench_latency_cycles,11
crb1k-metal1,bench_link_mbps,68013
crb1k-metal1,bench_short_read_mbps,45342
crb1k-metal1,bench_short_unaligned_mbps,32173
crb1k-metal1,bench_workload_end_ns,3650
crb1k-metal1,bench_workload_start_ns,827
crb1k-metal1,cell_area_um2,12365.2
crb1k-metal1,core_area_um2,66995.6
crb1k-metal1,die_area_um2,68141.5
crb1k-metal1,excepted_endpoints,176
crb1k-metal1,exceptions,12
crb1k-metal1,hold_slack_ns,0.001602
crb1k-metal1,max_delays_ns,0.941
crb1k-metal1,period_ns,0.941
crb1k-metal1,power_mw,130.878
crb1k-metal1,setup_slack_ns,0.028664
crb1k-metal1,synth_cells,69249
crb1k-metal1,timed_endpoints,71007
crb1k-metal1,wire_length_um,1.22141e+06
