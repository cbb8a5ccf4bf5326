name,figure,value
lanternfish,bench_symbol_cycles,49.995
lanternfish,bench_symbols_lost,0
lanternfish,cell_area_um2,1.38118e+06
lanternfish,core_area_um2,4.87314e+06
lanternfish,die_area_um2,8.7025e+06
lanternfish,excepted_endpoints,944
lanternfish,exceptions,18
lanternfish,hold_slack_ns,0.108201
lanternfish,max_delays_ns,30
lanternfish,period_ns,10
lanternfish,power_mw,46.1948
lanternfish,setup_slack_ns,0.200594
lanternfish,synth_cells,63727
lanternfish,timed_endpoints,113920
lanternfish,wire_length_um,3.94668e+06
lanternfish_eco_lock_lost,bench_symbol_cycles,49.995
lanternfish_eco_lock_lost,bench_symbols_lost,0
lanternfish_eco_lock_lost,cell_area_um2,1.38469e+06
lanternfish_eco_lock_lost,core_area_um2,4.87314e+06
lanternfish_eco_lock_lost,die_area_um2,8.7025e+06
lanternfish_eco_lock_lost,excepted_endpoints,928
lanternfish_eco_lock_lost,exceptions,17
lanternfish_eco_lock_lost,hold_slack_ns,0.131121
lanternfish_eco_lock_lost,max_delays_ns,30
lanternfish_eco_lock_lost,period_ns,10
lanternfish_eco_lock_lost,power_mw,69.298
lanternfish_eco_lock_lost,setup_slack_ns,0.206919
lanternfish_eco_lock_lost,synth_cells,74683
lanternfish_eco_lock_lost,timed_endpoints,103724
lanternfish_eco_lock_lost,wire_length_um,4.21967e+06
