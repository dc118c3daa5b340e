name,figure,value
rdo_periphery,bench_cycles,7491
rdo_periphery,bench_output_words_per_cycle,1
rdo_periphery,cell_area_um2,896234
rdo_periphery,core_area_um2,2.75151e+06
rdo_periphery,die_area_um2,2.78692e+06
rdo_periphery,excepted_endpoints,448
rdo_periphery,exceptions,10
rdo_periphery,hold_slack_ns,0.026248
rdo_periphery,max_delays_ns,7.518
rdo_periphery,period_ns,7.518
rdo_periphery,power_mw,85.3897
rdo_periphery,setup_slack_ns,0.594312
rdo_periphery,synth_cells,37896
rdo_periphery,timed_endpoints,48551
rdo_periphery,wire_length_um,2.67204e+06
rdo_periphery_eco,bench_cycles,10683
rdo_periphery_eco,bench_output_words_per_cycle,1
rdo_periphery_eco,bench_truncation_words_per_cycle,1
rdo_periphery_eco,cell_area_um2,901450
rdo_periphery_eco,core_area_um2,2.75151e+06
rdo_periphery_eco,die_area_um2,2.78692e+06
rdo_periphery_eco,excepted_endpoints,450
rdo_periphery_eco,exceptions,10
rdo_periphery_eco,hold_slack_ns,0.025468
rdo_periphery_eco,max_delays_ns,7.518
rdo_periphery_eco,period_ns,7.518
rdo_periphery_eco,power_mw,85.7824
rdo_periphery_eco,setup_slack_ns,0.42044
rdo_periphery_eco,synth_cells,38221
rdo_periphery_eco,timed_endpoints,48617
rdo_periphery_eco,wire_length_um,2.78751e+06
