name,figure,value
boxelder,bench_cycles,68195
boxelder,bench_latency_cycles,25
boxelder,bench_symbol_cycles,6817
boxelder,cell_area_um2,433522
boxelder,core_area_um2,4.31559e+06
boxelder,die_area_um2,4.31588e+06
boxelder,excepted_endpoints,1412
boxelder,exceptions,16
boxelder,hold_slack_ns,0.050441
boxelder,max_delays_ns,16.633
boxelder,period_ns,13.333
boxelder,power_mw,128.679
boxelder,setup_slack_ns,-0.808024
boxelder,synth_cells,37814
boxelder,timed_endpoints,20092
boxelder,wire_length_um,2.03313e+06
boxelder_eco,bench_cycles,68195
boxelder_eco,bench_latency_cycles,25
boxelder_eco,bench_symbol_cycles,6817
boxelder_eco,cell_area_um2,434488
boxelder_eco,core_area_um2,4.31559e+06
boxelder_eco,die_area_um2,4.31588e+06
boxelder_eco,eco_cells_changed,132
boxelder_eco,excepted_endpoints,1428
boxelder_eco,exceptions,16
boxelder_eco,hold_slack_ns,0.052015
boxelder_eco,max_delays_ns,16.633
boxelder_eco,period_ns,13.333
boxelder_eco,power_mw,128.511
boxelder_eco,setup_slack_ns,-0.836113
boxelder_eco,synth_cells,37863
boxelder_eco,timed_endpoints,20112
boxelder_eco,wire_length_um,2.06382e+06
