name,figure,value
rdo_periphery,bench_cycles,7411
rdo_periphery,bench_output_words_per_cycle,1
rdo_periphery,cell_area_um2,836774
rdo_periphery,core_area_um2,2.68185e+06
rdo_periphery,die_area_um2,2.71725e+06
rdo_periphery,excepted_endpoints,448
rdo_periphery,exceptions,10
rdo_periphery,hold_slack_ns,0.02282
rdo_periphery,max_delays_ns,7.518
rdo_periphery,period_ns,7.518
rdo_periphery,power_mw,52.8281
rdo_periphery,setup_slack_ns,0.164047
rdo_periphery,synth_cells,32358
rdo_periphery,timed_endpoints,48751
rdo_periphery,wire_length_um,2.74995e+06
rdo_periphery_eco,bench_cycles,10091
rdo_periphery_eco,bench_output_words_per_cycle,1
rdo_periphery_eco,bench_truncation_words_per_cycle,1
rdo_periphery_eco,cell_area_um2,842847
rdo_periphery_eco,core_area_um2,2.68185e+06
rdo_periphery_eco,die_area_um2,2.71725e+06
rdo_periphery_eco,excepted_endpoints,450
rdo_periphery_eco,exceptions,10
rdo_periphery_eco,hold_slack_ns,0.031062
rdo_periphery_eco,max_delays_ns,7.518
rdo_periphery_eco,period_ns,7.518
rdo_periphery_eco,power_mw,54.0235
rdo_periphery_eco,setup_slack_ns,-0.635697
rdo_periphery_eco,synth_cells,32523
rdo_periphery_eco,timed_endpoints,48817
rdo_periphery_eco,wire_length_um,2.8644e+06
