name,figure,value
tka,bench_head_cycles,31681
tka,cell_area_um2,7319.82
tka,core_area_um2,28482.8
tka,die_area_um2,29655.9
tka,excepted_endpoints,120
tka,exceptions,11
tka,hold_slack_ns,0.007745
tka,max_delays_ns,1
tka,period_ns,1
tka,power_mw,35.2475
tka,setup_slack_ns,0.050037
tka,synth_cells,37567
tka,timed_endpoints,44332
tka,wire_length_um,348429
tka_1g2,bench_head_cycles,31681
tka_1g2,cell_area_um2,7430.96
tka_1g2,core_area_um2,28482.8
tka_1g2,die_area_um2,29655.9
tka_1g2,excepted_endpoints,120
tka_1g2,exceptions,11
tka_1g2,hold_slack_ns,0.007146
tka_1g2,max_delays_ns,0.833
tka_1g2,period_ns,0.833
tka_1g2,power_mw,39.2023
tka_1g2,setup_slack_ns,0.040954
tka_1g2,synth_cells,38179
tka_1g2,timed_endpoints,44556
tka_1g2,wire_length_um,352455
tka_deep_buffer,bench_head_cycles,21856
tka_deep_buffer,cell_area_um2,9140.49
tka_deep_buffer,core_area_um2,37921.3
tka_deep_buffer,die_area_um2,39272.8
tka_deep_buffer,excepted_endpoints,120
tka_deep_buffer,exceptions,11
tka_deep_buffer,hold_slack_ns,0.007075
tka_deep_buffer,max_delays_ns,1
tka_deep_buffer,period_ns,1
tka_deep_buffer,power_mw,38.2592
tka_deep_buffer,setup_slack_ns,0.057888
tka_deep_buffer,synth_cells,43536
tka_deep_buffer,timed_endpoints,55064
tka_deep_buffer,wire_length_um,385219
tka_low_leakage,bench_head_cycles,31681
tka_low_leakage,cell_area_um2,7347.88
tka_low_leakage,core_area_um2,28482.8
tka_low_leakage,die_area_um2,29655.9
tka_low_leakage,excepted_endpoints,120
tka_low_leakage,exceptions,11
tka_low_leakage,hold_slack_ns,0.008467
tka_low_leakage,max_delays_ns,1
tka_low_leakage,period_ns,1
tka_low_leakage,power_mw,34.0554
tka_low_leakage,setup_slack_ns,0.015143
tka_low_leakage,synth_cells,37708
tka_low_leakage,timed_endpoints,44556
tka_low_leakage,wire_length_um,351812
tka_low_power,bench_head_cycles,21856
tka_low_power,cell_area_um2,9191.7
tka_low_power,core_area_um2,37921.3
tka_low_power,die_area_um2,39272.8
tka_low_power,excepted_endpoints,126
tka_low_power,exceptions,11
tka_low_power,hold_slack_ns,0.006366
tka_low_power,max_delays_ns,1
tka_low_power,period_ns,1
tka_low_power,power_mw,32.6331
tka_low_power,setup_slack_ns,0.015358
tka_low_power,synth_cells,43445
tka_low_power,timed_endpoints,55120
tka_low_power,wire_length_um,383313
tka_low_power_1g2,bench_head_cycles,21856
tka_low_power_1g2,cell_area_um2,9404.64
tka_low_power_1g2,core_area_um2,37921.3
tka_low_power_1g2,die_area_um2,39272.8
tka_low_power_1g2,excepted_endpoints,126
tka_low_power_1g2,exceptions,11
tka_low_power_1g2,hold_slack_ns,0.002529
tka_low_power_1g2,max_delays_ns,0.833
tka_low_power_1g2,period_ns,0.833
tka_low_power_1g2,power_mw,36.4922
tka_low_power_1g2,setup_slack_ns,0.015266
tka_low_power_1g2,synth_cells,44081
tka_low_power_1g2,timed_endpoints,55120
tka_low_power_1g2,wire_length_um,395350
tka_read_limit,bench_head_cycles,21856
tka_read_limit,cell_area_um2,9136.54
tka_read_limit,core_area_um2,37921.3
tka_read_limit,die_area_um2,39272.8
tka_read_limit,excepted_endpoints,126
tka_read_limit,exceptions,11
tka_read_limit,hold_slack_ns,0.006964
tka_read_limit,max_delays_ns,1
tka_read_limit,period_ns,1
tka_read_limit,power_mw,37.9285
tka_read_limit,setup_slack_ns,0.039736
tka_read_limit,synth_cells,43809
tka_read_limit,timed_endpoints,55096
tka_read_limit,wire_length_um,378568
tka_result_key,bench_head_cycles,31681
tka_result_key,cell_area_um2,7347.88
tka_result_key,core_area_um2,28482.8
tka_result_key,die_area_um2,29655.9
tka_result_key,excepted_endpoints,120
tka_result_key,exceptions,11
tka_result_key,hold_slack_ns,0.006638
tka_result_key,max_delays_ns,1
tka_result_key,period_ns,1
tka_result_key,power_mw,35.2608
tka_result_key,setup_slack_ns,0.049954
tka_result_key,synth_cells,37708
tka_result_key,timed_endpoints,44556
tka_result_key,wire_length_um,351812
