name,figure,value
bracken_mdp,bench_read_gbps_per_channel,67.2
bracken_mdp,bench_read_latency_cycles,7
bracken_mdp,bench_write_gbps_per_channel,59.73
bracken_mdp,bench_write_latency_cycles,6
bracken_mdp,cell_area_um2,2214.92
bracken_mdp,core_area_um2,60863.2
bracken_mdp,die_area_um2,61451.6
bracken_mdp,excepted_endpoints,0
bracken_mdp,exceptions,2
bracken_mdp,hold_slack_ns,0.010837
bracken_mdp,period_ns,0.952
bracken_mdp,power_mw,153.547
bracken_mdp,setup_slack_ns,0.024318
bracken_mdp,synth_cells,7210
bracken_mdp,timed_endpoints,18836
bracken_mdp,wire_length_um,176643
bracken_mdp_b0,b0_touched_share,0.00139917
bracken_mdp_b0,bench_read_gbps_per_channel,67.2
bracken_mdp_b0,bench_read_latency_cycles,7
bracken_mdp_b0,bench_write_gbps_per_channel,59.73
bracken_mdp_b0,bench_write_latency_cycles,6
bracken_mdp_b0,cell_area_um2,2216.82
bracken_mdp_b0,core_area_um2,60863.2
bracken_mdp_b0,die_area_um2,61451.6
bracken_mdp_b0,excepted_endpoints,0
bracken_mdp_b0,exceptions,2
bracken_mdp_b0,hold_slack_ns,0.008146
bracken_mdp_b0,period_ns,0.952
bracken_mdp_b0,power_mw,154.359
bracken_mdp_b0,setup_slack_ns,0.016641
bracken_mdp_b0,synth_cells,7210
bracken_mdp_b0,timed_endpoints,18836
bracken_mdp_b0,wire_length_um,176672
bracken_mdp_c0,bench_read_gbps_per_channel,67.2
bracken_mdp_c0,bench_read_latency_cycles,7
bracken_mdp_c0,bench_write_gbps_per_channel,59.73
bracken_mdp_c0,bench_write_latency_cycles,6
bracken_mdp_c0,cell_area_um2,2133.93
bracken_mdp_c0,core_area_um2,60863.2
bracken_mdp_c0,die_area_um2,61451.6
bracken_mdp_c0,excepted_endpoints,0
bracken_mdp_c0,exceptions,2
bracken_mdp_c0,hold_slack_ns,0.004933
bracken_mdp_c0,period_ns,0.952
bracken_mdp_c0,power_mw,151.592
bracken_mdp_c0,setup_slack_ns,0.042232
bracken_mdp_c0,synth_cells,7210
bracken_mdp_c0,timed_endpoints,18836
bracken_mdp_c0,wire_length_um,170840
mdp_subch,bench_read_gbps_per_channel,67.2
mdp_subch,bench_read_latency_cycles,7
mdp_subch,bench_write_gbps_per_channel,59.73
mdp_subch,bench_write_latency_cycles,6
mdp_subch,cell_area_um2,4260.23
mdp_subch,core_area_um2,10872
mdp_subch,die_area_um2,11337.4
mdp_subch,excepted_endpoints,0
mdp_subch,exceptions,2
mdp_subch,hold_slack_ns,0.008409
mdp_subch,period_ns,0.952
mdp_subch,power_mw,33.7849
mdp_subch,setup_slack_ns,0.086999
mdp_subch,synth_cells,16773
mdp_subch,timed_endpoints,28376
mdp_subch,wire_length_um,202752
mdp_subch_b0,b0_touched_share,0.0320108
mdp_subch_b0,bench_read_gbps_per_channel,67.2
mdp_subch_b0,bench_read_latency_cycles,7
mdp_subch_b0,bench_write_gbps_per_channel,59.73
mdp_subch_b0,bench_write_latency_cycles,6
mdp_subch_b0,cell_area_um2,4294.9
mdp_subch_b0,core_area_um2,10872
mdp_subch_b0,die_area_um2,11337.4
mdp_subch_b0,excepted_endpoints,0
mdp_subch_b0,exceptions,2
mdp_subch_b0,hold_slack_ns,0.004596
mdp_subch_b0,period_ns,0.952
mdp_subch_b0,power_mw,33.9873
mdp_subch_b0,setup_slack_ns,0.086945
mdp_subch_b0,synth_cells,16773
mdp_subch_b0,timed_endpoints,28376
mdp_subch_b0,wire_length_um,204498
mdp_subch_c0,bench_read_gbps_per_channel,67.2
mdp_subch_c0,bench_read_latency_cycles,7
mdp_subch_c0,bench_write_gbps_per_channel,59.73
mdp_subch_c0,bench_write_latency_cycles,6
mdp_subch_c0,cell_area_um2,4148.17
mdp_subch_c0,core_area_um2,10872
mdp_subch_c0,die_area_um2,11337.4
mdp_subch_c0,excepted_endpoints,0
mdp_subch_c0,exceptions,2
mdp_subch_c0,hold_slack_ns,0.001592
mdp_subch_c0,period_ns,0.952
mdp_subch_c0,power_mw,33.459
mdp_subch_c0,setup_slack_ns,0.057122
mdp_subch_c0,synth_cells,16773
mdp_subch_c0,timed_endpoints,28376
mdp_subch_c0,wire_length_um,212179
