name,figure,value
lanternfish,bench_symbol_cycles,49.998
lanternfish,bench_symbols_lost,0
lanternfish,cell_area_um2,1.37839e+06
lanternfish,core_area_um2,4.87314e+06
lanternfish,die_area_um2,8.7025e+06
lanternfish,excepted_endpoints,926
lanternfish,exceptions,16
lanternfish,hold_slack_ns,0.124736
lanternfish,max_delays_ns,10
lanternfish,period_ns,10
lanternfish,power_mw,68.9953
lanternfish,setup_slack_ns,0.415508
lanternfish,synth_cells,74536
lanternfish,timed_endpoints,103592
lanternfish,wire_length_um,4.19474e+06
