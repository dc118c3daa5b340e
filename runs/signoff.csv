name,figure,value
rdo_periphery,bench_cycles,7411
rdo_periphery,bench_output_words_per_cycle,1
rdo_periphery,cell_area_um2,838554
rdo_periphery,core_area_um2,2.66444e+06
rdo_periphery,die_area_um2,2.69983e+06
rdo_periphery,excepted_endpoints,450
rdo_periphery,exceptions,10
rdo_periphery,hold_slack_ns,0.020601
rdo_periphery,max_delays_ns,7.518
rdo_periphery,period_ns,7.518
rdo_periphery,power_mw,53.1002
rdo_periphery,setup_slack_ns,0.163562
rdo_periphery,synth_cells,32355
rdo_periphery,timed_endpoints,48746
rdo_periphery,wire_length_um,2.77486e+06
rdo_periphery_eco,bench_cycles,10091
rdo_periphery_eco,bench_output_words_per_cycle,1
rdo_periphery_eco,bench_truncation_words_per_cycle,1
rdo_periphery_eco,cell_area_um2,844175
rdo_periphery_eco,core_area_um2,2.66444e+06
rdo_periphery_eco,die_area_um2,2.69983e+06
rdo_periphery_eco,excepted_endpoints,452
rdo_periphery_eco,exceptions,10
rdo_periphery_eco,hold_slack_ns,0.02185
rdo_periphery_eco,max_delays_ns,7.518
rdo_periphery_eco,period_ns,7.518
rdo_periphery_eco,power_mw,54.289
rdo_periphery_eco,setup_slack_ns,0.096038
rdo_periphery_eco,synth_cells,32567
rdo_periphery_eco,timed_endpoints,48812
rdo_periphery_eco,wire_length_um,2.89204e+06
