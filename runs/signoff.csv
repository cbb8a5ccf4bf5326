name,figure,value
lanternfish,bench_symbol_cycles,49.998
lanternfish,bench_symbols_lost,0
lanternfish,cell_area_um2,1.36873e+06
lanternfish,core_area_um2,4.87314e+06
lanternfish,die_area_um2,8.7025e+06
lanternfish,excepted_endpoints,926
lanternfish,exceptions,16
lanternfish,hold_slack_ns,0.134053
lanternfish,max_delays_ns,10
lanternfish,period_ns,10
lanternfish,power_mw,68.4641
lanternfish,setup_slack_ns,-0.209107
lanternfish,synth_cells,74548
lanternfish,timed_endpoints,103853
lanternfish,wire_length_um,4.17881e+06
