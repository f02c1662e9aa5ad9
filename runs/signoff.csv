name,figure,value
tka,bench_head_cycles,31681
tka,cell_area_um2,7367.27
tka,core_area_um2,28482.8
tka,die_area_um2,29655.9
tka,excepted_endpoints,120
tka,exceptions,11
tka,hold_slack_ns,0.008002
tka,max_delays_ns,1
tka,period_ns,1
tka,power_mw,35.1465
tka,setup_slack_ns,0.058465
tka,synth_cells,37613
tka,timed_endpoints,44332
tka,wire_length_um,346771
tka_1g2,bench_head_cycles,31681
tka_1g2,cell_area_um2,7433.53
tka_1g2,core_area_um2,28482.8
tka_1g2,die_area_um2,29655.9
tka_1g2,excepted_endpoints,120
tka_1g2,exceptions,11
tka_1g2,hold_slack_ns,0.006246
tka_1g2,max_delays_ns,0.833
tka_1g2,period_ns,0.833
tka_1g2,power_mw,39.1101
tka_1g2,setup_slack_ns,0.03511
tka_1g2,synth_cells,38153
tka_1g2,timed_endpoints,44556
tka_1g2,wire_length_um,350248
tka_deep_buffer,bench_head_cycles,21856
tka_deep_buffer,cell_area_um2,9122.36
tka_deep_buffer,core_area_um2,37921.3
tka_deep_buffer,die_area_um2,39272.8
tka_deep_buffer,excepted_endpoints,120
tka_deep_buffer,exceptions,11
tka_deep_buffer,hold_slack_ns,0.008736
tka_deep_buffer,max_delays_ns,1
tka_deep_buffer,period_ns,1
tka_deep_buffer,power_mw,37.9395
tka_deep_buffer,setup_slack_ns,0.03695
tka_deep_buffer,synth_cells,43747
tka_deep_buffer,timed_endpoints,55064
tka_deep_buffer,wire_length_um,379760
tka_low_leakage,bench_head_cycles,31681
tka_low_leakage,cell_area_um2,7395.85
tka_low_leakage,core_area_um2,28482.8
tka_low_leakage,die_area_um2,29655.9
tka_low_leakage,excepted_endpoints,120
tka_low_leakage,exceptions,11
tka_low_leakage,hold_slack_ns,0.007864
tka_low_leakage,max_delays_ns,1
tka_low_leakage,period_ns,1
tka_low_leakage,power_mw,33.9917
tka_low_leakage,setup_slack_ns,0.015301
tka_low_leakage,synth_cells,37751
tka_low_leakage,timed_endpoints,44556
tka_low_leakage,wire_length_um,349832
tka_low_power,bench_head_cycles,21856
tka_low_power,cell_area_um2,9277.43
tka_low_power,core_area_um2,37921.3
tka_low_power,die_area_um2,39272.8
tka_low_power,excepted_endpoints,126
tka_low_power,exceptions,11
tka_low_power,hold_slack_ns,0.008109
tka_low_power,max_delays_ns,1
tka_low_power,period_ns,1
tka_low_power,power_mw,32.6068
tka_low_power,setup_slack_ns,0.01597
tka_low_power,synth_cells,43351
tka_low_power,timed_endpoints,55120
tka_low_power,wire_length_um,380814
tka_low_power_1g2,bench_head_cycles,21856
tka_low_power_1g2,cell_area_um2,9421.73
tka_low_power_1g2,core_area_um2,37921.3
tka_low_power_1g2,die_area_um2,39272.8
tka_low_power_1g2,excepted_endpoints,126
tka_low_power_1g2,exceptions,11
tka_low_power_1g2,hold_slack_ns,0.00863
tka_low_power_1g2,max_delays_ns,0.833
tka_low_power_1g2,period_ns,0.833
tka_low_power_1g2,power_mw,36.603
tka_low_power_1g2,setup_slack_ns,0.007606
tka_low_power_1g2,synth_cells,44023
tka_low_power_1g2,timed_endpoints,55120
tka_low_power_1g2,wire_length_um,386352
tka_read_limit,bench_head_cycles,21856
tka_read_limit,cell_area_um2,9122.36
tka_read_limit,core_area_um2,37921.3
tka_read_limit,die_area_um2,39272.8
tka_read_limit,excepted_endpoints,126
tka_read_limit,exceptions,12
tka_read_limit,hold_slack_ns,0.005739
tka_read_limit,max_delays_ns,1
tka_read_limit,period_ns,1
tka_read_limit,power_mw,37.9426
tka_read_limit,setup_slack_ns,0.036958
tka_read_limit,synth_cells,43783
tka_read_limit,timed_endpoints,55096
tka_read_limit,wire_length_um,381375
tka_result_key,bench_head_cycles,31681
tka_result_key,cell_area_um2,7395.85
tka_result_key,core_area_um2,28482.8
tka_result_key,die_area_um2,29655.9
tka_result_key,excepted_endpoints,120
tka_result_key,exceptions,11
tka_result_key,hold_slack_ns,0.006545
tka_result_key,max_delays_ns,1
tka_result_key,period_ns,1
tka_result_key,power_mw,35.1595
tka_result_key,setup_slack_ns,0.058476
tka_result_key,synth_cells,37751
tka_result_key,timed_endpoints,44556
tka_result_key,wire_length_um,349832
