name,figure,value
moorcroft_dfe,bench_core_cycles_per_symbol,12
moorcroft_dfe,cell_area_um2,1.12396e+06
moorcroft_dfe,core_area_um2,3.81146e+06
moorcroft_dfe,die_area_um2,7.58161e+06
moorcroft_dfe,excepted_endpoints,17586
moorcroft_dfe,exceptions,15
moorcroft_dfe,hold_slack_ns,0.091851
moorcroft_dfe,max_delays_ns,103.767
moorcroft_dfe,period_ns,7.299
moorcroft_dfe,power_mw,156.563
moorcroft_dfe,setup_slack_ns,0.860139
moorcroft_dfe,synth_cells,54421
moorcroft_dfe,timed_endpoints,82852
moorcroft_dfe,wire_length_um,4.05508e+06
moorcroft_dfe_192,bench_core_cycles_per_symbol,12
moorcroft_dfe_192,cell_area_um2,1.37041e+06
moorcroft_dfe_192,core_area_um2,4.6282e+06
moorcroft_dfe_192,die_area_um2,8.7252e+06
moorcroft_dfe_192,excepted_endpoints,21082
moorcroft_dfe_192,exceptions,15
moorcroft_dfe_192,hold_slack_ns,0.055239
moorcroft_dfe_192,max_delays_ns,103.767
moorcroft_dfe_192,period_ns,7.299
moorcroft_dfe_192,power_mw,177.906
moorcroft_dfe_192,setup_slack_ns,0.754237
moorcroft_dfe_192,synth_cells,67444
moorcroft_dfe_192,timed_endpoints,100336
moorcroft_dfe_192,wire_length_um,4.7094e+06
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
