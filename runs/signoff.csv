name,figure,value
bracken_mdp,bench_read_gbps_per_channel,67.2
bracken_mdp,bench_read_latency_cycles,7
bracken_mdp,bench_write_gbps_per_channel,59.73
bracken_mdp,bench_write_latency_cycles,6
bracken_mdp,cell_area_um2,2177.45
bracken_mdp,core_area_um2,60863.2
bracken_mdp,die_area_um2,61451.6
bracken_mdp,excepted_endpoints,0
bracken_mdp,exceptions,2
bracken_mdp,hold_slack_ns,0.012823
bracken_mdp,period_ns,0.952
bracken_mdp,power_mw,153.524
bracken_mdp,setup_slack_ns,0.040833
bracken_mdp,synth_cells,7223
bracken_mdp,timed_endpoints,18836
bracken_mdp,wire_length_um,186020
bracken_mdp_b0,b0_touched_share,0.00317703
bracken_mdp_b0,bench_read_gbps_per_channel,67.2
bracken_mdp_b0,bench_read_latency_cycles,7
bracken_mdp_b0,bench_write_gbps_per_channel,59.73
bracken_mdp_b0,bench_write_latency_cycles,6
bracken_mdp_b0,cell_area_um2,2180.56
bracken_mdp_b0,core_area_um2,60863.2
bracken_mdp_b0,die_area_um2,61451.6
bracken_mdp_b0,excepted_endpoints,0
bracken_mdp_b0,exceptions,2
bracken_mdp_b0,hold_slack_ns,0.008181
bracken_mdp_b0,period_ns,0.952
bracken_mdp_b0,power_mw,154.269
bracken_mdp_b0,setup_slack_ns,0.041883
bracken_mdp_b0,synth_cells,7223
bracken_mdp_b0,timed_endpoints,18836
bracken_mdp_b0,wire_length_um,186044
bracken_mdp_c0,bench_read_gbps_per_channel,67.2
bracken_mdp_c0,bench_read_latency_cycles,7
bracken_mdp_c0,bench_write_gbps_per_channel,59.73
bracken_mdp_c0,bench_write_latency_cycles,6
bracken_mdp_c0,cell_area_um2,2262.83
bracken_mdp_c0,core_area_um2,60863.2
bracken_mdp_c0,die_area_um2,61451.6
bracken_mdp_c0,excepted_endpoints,0
bracken_mdp_c0,exceptions,2
bracken_mdp_c0,hold_slack_ns,0.00546
bracken_mdp_c0,period_ns,0.952
bracken_mdp_c0,power_mw,152.334
bracken_mdp_c0,setup_slack_ns,0.027453
bracken_mdp_c0,synth_cells,7223
bracken_mdp_c0,timed_endpoints,18836
bracken_mdp_c0,wire_length_um,187990
mdp_subch,bench_read_gbps_per_channel,67.2
mdp_subch,bench_read_latency_cycles,7
mdp_subch,bench_write_gbps_per_channel,59.73
mdp_subch,bench_write_latency_cycles,6
mdp_subch,cell_area_um2,4255.87
mdp_subch,core_area_um2,10872
mdp_subch,die_area_um2,11337.4
mdp_subch,excepted_endpoints,0
mdp_subch,exceptions,2
mdp_subch,hold_slack_ns,0.008484
mdp_subch,period_ns,0.952
mdp_subch,power_mw,33.8024
mdp_subch,setup_slack_ns,0.09321
mdp_subch,synth_cells,16773
mdp_subch,timed_endpoints,28376
mdp_subch,wire_length_um,202885
mdp_subch_b0,b0_touched_share,0.030524
mdp_subch_b0,bench_read_gbps_per_channel,67.2
mdp_subch_b0,bench_read_latency_cycles,7
mdp_subch_b0,bench_write_gbps_per_channel,59.73
mdp_subch_b0,bench_write_latency_cycles,6
mdp_subch_b0,cell_area_um2,4287.89
mdp_subch_b0,core_area_um2,10872
mdp_subch_b0,die_area_um2,11337.4
mdp_subch_b0,excepted_endpoints,0
mdp_subch_b0,exceptions,2
mdp_subch_b0,hold_slack_ns,0.004459
mdp_subch_b0,period_ns,0.952
mdp_subch_b0,power_mw,33.9872
mdp_subch_b0,setup_slack_ns,0.091802
mdp_subch_b0,synth_cells,16773
mdp_subch_b0,timed_endpoints,28376
mdp_subch_b0,wire_length_um,204491
mdp_subch_c0,bench_read_gbps_per_channel,67.2
mdp_subch_c0,bench_read_latency_cycles,7
mdp_subch_c0,bench_write_gbps_per_channel,59.73
mdp_subch_c0,bench_write_latency_cycles,6
mdp_subch_c0,cell_area_um2,4145.25
mdp_subch_c0,core_area_um2,10872
mdp_subch_c0,die_area_um2,11337.4
mdp_subch_c0,excepted_endpoints,0
mdp_subch_c0,exceptions,2
mdp_subch_c0,hold_slack_ns,0.002557
mdp_subch_c0,period_ns,0.952
mdp_subch_c0,power_mw,33.4699
mdp_subch_c0,setup_slack_ns,0.072545
mdp_subch_c0,synth_cells,16773
mdp_subch_c0,timed_endpoints,28376
mdp_subch_c0,wire_length_um,213537
