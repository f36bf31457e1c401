name,figure,value
bracken_mdp,bench_read_gbps_per_channel,67.2
bracken_mdp,bench_read_latency_cycles,7
bracken_mdp,bench_write_gbps_per_channel,59.73
bracken_mdp,bench_write_latency_cycles,6
bracken_mdp,cell_area_um2,2142.2
bracken_mdp,core_area_um2,60654.8
bracken_mdp,die_area_um2,61242.5
bracken_mdp,excepted_endpoints,0
bracken_mdp,exceptions,2
bracken_mdp,hold_slack_ns,0.008013
bracken_mdp,period_ns,0.952
bracken_mdp,power_mw,153.42
bracken_mdp,setup_slack_ns,0.029804
bracken_mdp,synth_cells,7229
bracken_mdp,timed_endpoints,18836
bracken_mdp,wire_length_um,173647
bracken_mdp_b0,b0_touched_share,0.00425713
bracken_mdp_b0,bench_read_gbps_per_channel,67.2
bracken_mdp_b0,bench_read_latency_cycles,7
bracken_mdp_b0,bench_write_gbps_per_channel,59.73
bracken_mdp_b0,bench_write_latency_cycles,6
bracken_mdp_b0,cell_area_um2,2144.48
bracken_mdp_b0,core_area_um2,60654.8
bracken_mdp_b0,die_area_um2,61242.5
bracken_mdp_b0,excepted_endpoints,0
bracken_mdp_b0,exceptions,2
bracken_mdp_b0,hold_slack_ns,0.004332
bracken_mdp_b0,period_ns,0.952
bracken_mdp_b0,power_mw,153.479
bracken_mdp_b0,setup_slack_ns,0.030786
bracken_mdp_b0,synth_cells,7229
bracken_mdp_b0,timed_endpoints,18836
bracken_mdp_b0,wire_length_um,174192
bracken_mdp_c0,bench_read_gbps_per_channel,67.2
bracken_mdp_c0,bench_read_latency_cycles,7
bracken_mdp_c0,bench_write_gbps_per_channel,59.73
bracken_mdp_c0,bench_write_latency_cycles,6
bracken_mdp_c0,cell_area_um2,2215.56
bracken_mdp_c0,core_area_um2,60654.8
bracken_mdp_c0,die_area_um2,61242.5
bracken_mdp_c0,excepted_endpoints,0
bracken_mdp_c0,exceptions,2
bracken_mdp_c0,hold_slack_ns,0.004931
bracken_mdp_c0,period_ns,0.952
bracken_mdp_c0,power_mw,150.629
bracken_mdp_c0,setup_slack_ns,0.030583
bracken_mdp_c0,synth_cells,7229
bracken_mdp_c0,timed_endpoints,18836
bracken_mdp_c0,wire_length_um,177273
mdp_subch,bench_read_gbps_per_channel,67.2
mdp_subch,bench_read_latency_cycles,7
mdp_subch,bench_write_gbps_per_channel,59.73
mdp_subch,bench_write_latency_cycles,6
mdp_subch,cell_area_um2,4257.49
mdp_subch,core_area_um2,10826.5
mdp_subch,die_area_um2,11290.8
mdp_subch,excepted_endpoints,0
mdp_subch,exceptions,2
mdp_subch,hold_slack_ns,0.008295
mdp_subch,period_ns,0.952
mdp_subch,power_mw,33.8201
mdp_subch,setup_slack_ns,0.058491
mdp_subch,synth_cells,16715
mdp_subch,timed_endpoints,28376
mdp_subch,wire_length_um,205282
mdp_subch_b0,b0_touched_share,0.0141825
mdp_subch_b0,bench_read_gbps_per_channel,67.2
mdp_subch_b0,bench_read_latency_cycles,7
mdp_subch_b0,bench_write_gbps_per_channel,59.73
mdp_subch_b0,bench_write_latency_cycles,6
mdp_subch_b0,cell_area_um2,4259.27
mdp_subch_b0,core_area_um2,10826.5
mdp_subch_b0,die_area_um2,11290.8
mdp_subch_b0,excepted_endpoints,0
mdp_subch_b0,exceptions,2
mdp_subch_b0,hold_slack_ns,0.003219
mdp_subch_b0,period_ns,0.952
mdp_subch_b0,power_mw,33.8302
mdp_subch_b0,setup_slack_ns,0.058589
mdp_subch_b0,synth_cells,16715
mdp_subch_b0,timed_endpoints,28376
mdp_subch_b0,wire_length_um,205310
mdp_subch_c0,bench_read_gbps_per_channel,67.2
mdp_subch_c0,bench_read_latency_cycles,7
mdp_subch_c0,bench_write_gbps_per_channel,59.73
mdp_subch_c0,bench_write_latency_cycles,6
mdp_subch_c0,cell_area_um2,4136.2
mdp_subch_c0,core_area_um2,10826.5
mdp_subch_c0,die_area_um2,11290.8
mdp_subch_c0,excepted_endpoints,0
mdp_subch_c0,exceptions,2
mdp_subch_c0,hold_slack_ns,0.001202
mdp_subch_c0,period_ns,0.952
mdp_subch_c0,power_mw,33.1198
mdp_subch_c0,setup_slack_ns,0.076488
mdp_subch_c0,synth_cells,16715
mdp_subch_c0,timed_endpoints,28376
mdp_subch_c0,wire_length_um,207523
