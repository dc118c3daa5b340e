name,figure,value
rdo_periphery,bench_cycles,7491
rdo_periphery,bench_output_words_per_cycle,1
rdo_periphery,cell_area_um2,884711
rdo_periphery,core_area_um2,2.75151e+06
rdo_periphery,die_area_um2,2.78692e+06
rdo_periphery,excepted_endpoints,448
rdo_periphery,exceptions,10
rdo_periphery,hold_slack_ns,0.012524
rdo_periphery,max_delays_ns,7.518
rdo_periphery,period_ns,7.518
rdo_periphery,power_mw,84.1256
rdo_periphery,setup_slack_ns,0.01262
rdo_periphery,synth_cells,37896
rdo_periphery,timed_endpoints,48551
rdo_periphery,wire_length_um,2.64307e+06
rdo_periphery_eco,bench_cycles,10683
rdo_periphery_eco,bench_output_words_per_cycle,1
rdo_periphery_eco,bench_truncation_words_per_cycle,1
rdo_periphery_eco,cell_area_um2,889726
rdo_periphery_eco,core_area_um2,2.75151e+06
rdo_periphery_eco,die_area_um2,2.78692e+06
rdo_periphery_eco,excepted_endpoints,450
rdo_periphery_eco,exceptions,10
rdo_periphery_eco,hold_slack_ns,0.013237
rdo_periphery_eco,max_delays_ns,7.518
rdo_periphery_eco,period_ns,7.518
rdo_periphery_eco,power_mw,84.5506
rdo_periphery_eco,setup_slack_ns,0.031073
rdo_periphery_eco,synth_cells,38221
rdo_periphery_eco,timed_endpoints,48617
rdo_periphery_eco,wire_length_um,2.75892e+06
