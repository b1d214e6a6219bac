name,figure,value
boxelder,bench_cycles,68195
boxelder,bench_latency_cycles,25
boxelder,bench_symbol_cycles,6817
boxelder,cell_area_um2,446467
boxelder,core_area_um2,4.31559e+06
boxelder,die_area_um2,4.31588e+06
boxelder,excepted_endpoints,1408
boxelder,exceptions,16
boxelder,hold_slack_ns,-0.781328
boxelder,max_delays_ns,16.633
boxelder,period_ns,13.333
boxelder,power_mw,134.503
boxelder,setup_slack_ns,-6.94474
boxelder,synth_cells,55276
boxelder,timed_endpoints,19236
boxelder,wire_length_um,2.80194e+06
