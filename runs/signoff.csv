name,figure,value
bracken_mdp,bench_read_gbps_per_channel,67.2
bracken_mdp,bench_write_gbps_per_channel,59.73
bracken_mdp,cell_area_um2,2187.28
bracken_mdp,core_area_um2,60654.8
bracken_mdp,die_area_um2,61242.5
bracken_mdp,excepted_endpoints,0
bracken_mdp,exceptions,2
bracken_mdp,hold_slack_ns,0.003395
bracken_mdp,period_ns,0.952
bracken_mdp,power_mw,151.111
bracken_mdp,setup_slack_ns,0.037904
bracken_mdp,synth_cells,7310
bracken_mdp,timed_endpoints,18836
bracken_mdp,wire_length_um,177838
bracken_mdp_b0,b0_touched_share,0.00448511
bracken_mdp_b0,bench_read_gbps_per_channel,67.2
bracken_mdp_b0,bench_write_gbps_per_channel,59.73
bracken_mdp_b0,cell_area_um2,2190.88
bracken_mdp_b0,core_area_um2,60654.8
bracken_mdp_b0,die_area_um2,61242.5
bracken_mdp_b0,excepted_endpoints,0
bracken_mdp_b0,exceptions,2
bracken_mdp_b0,hold_slack_ns,0.004682
bracken_mdp_b0,period_ns,0.952
bracken_mdp_b0,power_mw,151.164
bracken_mdp_b0,setup_slack_ns,0.039441
bracken_mdp_b0,synth_cells,7310
bracken_mdp_b0,timed_endpoints,18836
bracken_mdp_b0,wire_length_um,177976
mdp_subch,bench_read_gbps_per_channel,67.2
mdp_subch,bench_write_gbps_per_channel,59.73
mdp_subch,cell_area_um2,4185.42
mdp_subch,core_area_um2,10826.5
mdp_subch,die_area_um2,11290.8
mdp_subch,excepted_endpoints,0
mdp_subch,exceptions,2
mdp_subch,hold_slack_ns,0.006033
mdp_subch,period_ns,0.952
mdp_subch,power_mw,33.2558
mdp_subch,setup_slack_ns,0.051874
mdp_subch,synth_cells,16698
mdp_subch,timed_endpoints,28372
mdp_subch,wire_length_um,199448
mdp_subch_b0,b0_touched_share,0.0152458
mdp_subch_b0,bench_read_gbps_per_channel,67.2
mdp_subch_b0,bench_write_gbps_per_channel,59.73
mdp_subch_b0,cell_area_um2,4188.56
mdp_subch_b0,core_area_um2,10826.5
mdp_subch_b0,die_area_um2,11290.8
mdp_subch_b0,excepted_endpoints,0
mdp_subch_b0,exceptions,2
mdp_subch_b0,hold_slack_ns,0.004336
mdp_subch_b0,period_ns,0.952
mdp_subch_b0,power_mw,33.2437
mdp_subch_b0,setup_slack_ns,0.051878
mdp_subch_b0,synth_cells,16698
mdp_subch_b0,timed_endpoints,28372
mdp_subch_b0,wire_length_um,199485
