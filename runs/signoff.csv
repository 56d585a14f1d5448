name,figure,value
moorcroft_dfe,bench_core_cycles_per_symbol,12
moorcroft_dfe,cell_area_um2,1.12376e+06
moorcroft_dfe,core_area_um2,3.81146e+06
moorcroft_dfe,die_area_um2,7.58161e+06
moorcroft_dfe,excepted_endpoints,17586
moorcroft_dfe,exceptions,15
moorcroft_dfe,hold_slack_ns,0.096146
moorcroft_dfe,max_delays_ns,103.767
moorcroft_dfe,period_ns,7.299
moorcroft_dfe,power_mw,156.548
moorcroft_dfe,setup_slack_ns,0.890257
moorcroft_dfe,synth_cells,54421
moorcroft_dfe,timed_endpoints,82852
moorcroft_dfe,wire_length_um,4.05349e+06
moorcroft_dfe_192,bench_core_cycles_per_symbol,12
moorcroft_dfe_192,cell_area_um2,1.37042e+06
moorcroft_dfe_192,core_area_um2,4.6282e+06
moorcroft_dfe_192,die_area_um2,8.7252e+06
moorcroft_dfe_192,excepted_endpoints,21082
moorcroft_dfe_192,exceptions,15
moorcroft_dfe_192,hold_slack_ns,0.067225
moorcroft_dfe_192,max_delays_ns,103.767
moorcroft_dfe_192,period_ns,7.299
moorcroft_dfe_192,power_mw,177.894
moorcroft_dfe_192,setup_slack_ns,0.821277
moorcroft_dfe_192,synth_cells,67444
moorcroft_dfe_192,timed_endpoints,100336
moorcroft_dfe_192,wire_length_um,4.70902e+06
moorcroft_dfe_step_floor,bench_core_cycles_per_symbol,12
moorcroft_dfe_step_floor,cell_area_um2,1.12128e+06
moorcroft_dfe_step_floor,core_area_um2,3.81146e+06
moorcroft_dfe_step_floor,die_area_um2,7.58161e+06
moorcroft_dfe_step_floor,excepted_endpoints,17452
moorcroft_dfe_step_floor,exceptions,15
moorcroft_dfe_step_floor,hold_slack_ns,0.097282
moorcroft_dfe_step_floor,max_delays_ns,103.767
moorcroft_dfe_step_floor,period_ns,7.299
moorcroft_dfe_step_floor,power_mw,144.295
moorcroft_dfe_step_floor,setup_slack_ns,0.452346
moorcroft_dfe_step_floor,synth_cells,54396
moorcroft_dfe_step_floor,timed_endpoints,82257
moorcroft_dfe_step_floor,wire_length_um,3.97784e+06
