name,figure,value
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
