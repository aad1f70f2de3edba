name,figure,value
cahow_dfe,bench_cycles,36658
cahow_dfe,bench_input_cycles_per_sample,2
cahow_dfe,bench_output_cycles_per_sample,10
cahow_dfe,bench_power_end_ns,29810.7
cahow_dfe,bench_power_start_ns,17682.1
cahow_dfe,cell_area_um2,18405.7
cahow_dfe,core_area_um2,35363.8
cahow_dfe,die_area_um2,37052.1
cahow_dfe,excepted_endpoints,2012
cahow_dfe,exceptions,8
cahow_dfe,hold_slack_ns,0.004129
cahow_dfe,max_delays_ns,10.8138
cahow_dfe,period_ns,0.8138
cahow_dfe,power_mw,51.5457
cahow_dfe,setup_slack_ns,0.004837
cahow_dfe,synth_cells,127106
cahow_dfe,timed_endpoints,78908
cahow_dfe,wire_length_um,642651
