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
