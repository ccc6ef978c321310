name,figure,value
rdr,bench_latency_cycles,17
rdr,bench_verdicts_per_us,1029.5
rdr,bench_window_end_ns,9747.35
rdr,bench_window_start_ns,6856.6
rdr,cell_area_um2,2555.36
rdr,core_area_um2,243285
rdr,die_area_um2,247071
rdr,excepted_endpoints,1724
rdr,exceptions,28
rdr,hold_slack_ns,0.011233
rdr,max_delays_ns,10.941
rdr,period_ns,0.941
rdr,power_mw,343.321
rdr,setup_slack_ns,0.030163
rdr,synth_cells,8523
rdr,timed_endpoints,20214
rdr,wire_length_um,410380
rdr_1125,bench_latency_cycles,17
rdr_1125,bench_verdicts_per_us,1089.7
rdr_1125,bench_window_end_ns,13095.4
rdr_1125,bench_window_start_ns,10364.4
rdr_1125,cell_area_um2,2581.04
rdr_1125,core_area_um2,243285
rdr_1125,die_area_um2,247071
rdr_1125,excepted_endpoints,1724
rdr_1125,exceptions,28
rdr_1125,hold_slack_ns,0.006822
rdr_1125,max_delays_ns,10.889
rdr_1125,period_ns,0.889
rdr_1125,power_mw,366.557
rdr_1125,setup_slack_ns,0.016345
rdr_1125,synth_cells,8528
rdr_1125,timed_endpoints,20214
rdr_1125,wire_length_um,413224
rdr_bank,bench_latency_cycles,17
rdr_bank,bench_verdicts_per_us,1029.5
rdr_bank,bench_window_end_ns,9747.35
rdr_bank,bench_window_start_ns,6856.6
rdr_bank,cell_area_um2,4348.06
rdr_bank,core_area_um2,24693
rdr_bank,die_area_um2,25376.5
rdr_bank,excepted_endpoints,0
rdr_bank,exceptions,2
rdr_bank,hold_slack_ns,0.009892
rdr_bank,period_ns,0.941
rdr_bank,power_mw,40.9555
rdr_bank,setup_slack_ns,0.118982
rdr_bank,synth_cells,14508
rdr_bank,timed_endpoints,37138
rdr_bank,wire_length_um,303607
rdr_bank_1125,bench_latency_cycles,17
rdr_bank_1125,bench_verdicts_per_us,1089.7
rdr_bank_1125,bench_window_end_ns,13095.4
rdr_bank_1125,bench_window_start_ns,10364.4
rdr_bank_1125,cell_area_um2,4357.63
rdr_bank_1125,core_area_um2,24693
rdr_bank_1125,die_area_um2,25376.5
rdr_bank_1125,excepted_endpoints,0
rdr_bank_1125,exceptions,2
rdr_bank_1125,hold_slack_ns,0.011532
rdr_bank_1125,period_ns,0.889
rdr_bank_1125,power_mw,43.6133
rdr_bank_1125,setup_slack_ns,0.085014
rdr_bank_1125,synth_cells,14571
rdr_bank_1125,timed_endpoints,37142
rdr_bank_1125,wire_length_um,310129
rdr_bank_eco,bench_latency_cycles,17
rdr_bank_eco,bench_verdicts_per_us,1029.5
rdr_bank_eco,bench_window_end_ns,12967.5
rdr_bank_eco,bench_window_start_ns,10076.7
rdr_bank_eco,cell_area_um2,4349.93
rdr_bank_eco,core_area_um2,24693
rdr_bank_eco,die_area_um2,25376.5
rdr_bank_eco,excepted_endpoints,0
rdr_bank_eco,exceptions,2
rdr_bank_eco,hold_slack_ns,0.009892
rdr_bank_eco,period_ns,0.941
rdr_bank_eco,power_mw,41.0056
rdr_bank_eco,setup_slack_ns,0.118982
rdr_bank_eco,synth_cells,14568
rdr_bank_eco,timed_endpoints,37142
rdr_bank_eco,wire_length_um,303760
rdr_bank_metal,bench_latency_cycles,17
rdr_bank_metal,bench_verdicts_per_us,1089.7
rdr_bank_metal,bench_window_end_ns,14455.6
rdr_bank_metal,bench_window_start_ns,11724.6
rdr_bank_metal,cell_area_um2,4419.33
rdr_bank_metal,core_area_um2,24693
rdr_bank_metal,die_area_um2,25376.5
rdr_bank_metal,excepted_endpoints,0
rdr_bank_metal,exceptions,2
rdr_bank_metal,hold_slack_ns,0.010785
rdr_bank_metal,period_ns,0.889
rdr_bank_metal,power_mw,43.8065
rdr_bank_metal,setup_slack_ns,0.073195
rdr_bank_metal,synth_cells,14565
rdr_bank_metal,timed_endpoints,37238
rdr_bank_metal,wire_length_um,313575
rdr_bank_power,bench_latency_cycles,17
rdr_bank_power,bench_verdicts_per_us,1089.7
rdr_bank_power,bench_window_end_ns,14455.6
rdr_bank_power,bench_window_start_ns,11724.6
rdr_bank_power,cell_area_um2,4483.51
rdr_bank_power,core_area_um2,24693
rdr_bank_power,die_area_um2,25376.5
rdr_bank_power,excepted_endpoints,0
rdr_bank_power,exceptions,2
rdr_bank_power,hold_slack_ns,0.012137
rdr_bank_power,period_ns,0.889
rdr_bank_power,power_mw,19.5776
rdr_bank_power,setup_slack_ns,0.095121
rdr_bank_power,synth_cells,14573
rdr_bank_power,timed_endpoints,37276
rdr_bank_power,wire_length_um,310500
rdr_bank_spare,bench_latency_cycles,17
rdr_bank_spare,bench_verdicts_per_us,1089.7
rdr_bank_spare,bench_window_end_ns,13095.4
rdr_bank_spare,bench_window_start_ns,10364.4
rdr_bank_spare,cell_area_um2,4419.33
rdr_bank_spare,core_area_um2,24693
rdr_bank_spare,die_area_um2,25376.5
rdr_bank_spare,excepted_endpoints,0
rdr_bank_spare,exceptions,2
rdr_bank_spare,hold_slack_ns,0.011062
rdr_bank_spare,period_ns,0.889
rdr_bank_spare,power_mw,43.8028
rdr_bank_spare,setup_slack_ns,0.07334
rdr_bank_spare,synth_cells,14571
rdr_bank_spare,timed_endpoints,37236
rdr_bank_spare,wire_length_um,313212
rdr_crossing,bench_latency_cycles,17
rdr_crossing,bench_verdicts_per_us,1089.7
rdr_crossing,bench_window_end_ns,14455.6
rdr_crossing,bench_window_start_ns,11724.6
rdr_crossing,cell_area_um2,2617.27
rdr_crossing,core_area_um2,243285
rdr_crossing,die_area_um2,247071
rdr_crossing,excepted_endpoints,1728
rdr_crossing,exceptions,28
rdr_crossing,hold_slack_ns,0.007431
rdr_crossing,max_delays_ns,10.889
rdr_crossing,period_ns,0.889
rdr_crossing,power_mw,171.153
rdr_crossing,setup_slack_ns,0.015281
rdr_crossing,synth_cells,8552
rdr_crossing,timed_endpoints,20466
rdr_crossing,top_own_power_mw,14.5319
rdr_crossing,wire_length_um,413286
rdr_eco,bench_latency_cycles,17
rdr_eco,bench_verdicts_per_us,1029.5
rdr_eco,bench_window_end_ns,12967.5
rdr_eco,bench_window_start_ns,10076.7
rdr_eco,cell_area_um2,2555.36
rdr_eco,core_area_um2,243285
rdr_eco,die_area_um2,247071
rdr_eco,excepted_endpoints,1724
rdr_eco,exceptions,28
rdr_eco,hold_slack_ns,0.011233
rdr_eco,max_delays_ns,10.941
rdr_eco,period_ns,0.941
rdr_eco,power_mw,344.169
rdr_eco,setup_slack_ns,0.030163
rdr_eco,synth_cells,8523
rdr_eco,timed_endpoints,20214
rdr_eco,wire_length_um,410380
rdr_metal,bench_latency_cycles,17
rdr_metal,bench_verdicts_per_us,1089.7
rdr_metal,bench_window_end_ns,14455.6
rdr_metal,bench_window_start_ns,11724.6
rdr_metal,cell_area_um2,2610.23
rdr_metal,core_area_um2,243285
rdr_metal,die_area_um2,247071
rdr_metal,excepted_endpoints,1724
rdr_metal,exceptions,28
rdr_metal,hold_slack_ns,0.007778
rdr_metal,max_delays_ns,10.889
rdr_metal,period_ns,0.889
rdr_metal,power_mw,368.02
rdr_metal,setup_slack_ns,0.017635
rdr_metal,synth_cells,8528
rdr_metal,timed_endpoints,20258
rdr_metal,wire_length_um,411378
rdr_power,bench_latency_cycles,17
rdr_power,bench_verdicts_per_us,1089.7
rdr_power,bench_window_end_ns,14455.6
rdr_power,bench_window_start_ns,11724.6
rdr_power,cell_area_um2,2689.59
rdr_power,core_area_um2,243285
rdr_power,die_area_um2,247071
rdr_power,excepted_endpoints,1724
rdr_power,exceptions,28
rdr_power,hold_slack_ns,0.009821
rdr_power,max_delays_ns,10.889
rdr_power,period_ns,0.889
rdr_power,power_mw,171.823
rdr_power,setup_slack_ns,0.014946
rdr_power,synth_cells,8549
rdr_power,timed_endpoints,20454
rdr_power,top_own_power_mw,15.2019
rdr_power,wire_length_um,409463
rdr_spare,bench_latency_cycles,17
rdr_spare,bench_verdicts_per_us,1089.7
rdr_spare,bench_window_end_ns,13095.4
rdr_spare,bench_window_start_ns,10364.4
rdr_spare,cell_area_um2,2610.23
rdr_spare,core_area_um2,243285
rdr_spare,die_area_um2,247071
rdr_spare,excepted_endpoints,1724
rdr_spare,exceptions,28
rdr_spare,hold_slack_ns,0.007778
rdr_spare,max_delays_ns,10.889
rdr_spare,period_ns,0.889
rdr_spare,power_mw,367.915
rdr_spare,setup_slack_ns,0.017635
rdr_spare,synth_cells,8528
rdr_spare,timed_endpoints,20258
rdr_spare,wire_length_um,411378
rdr_tall,bench_latency_cycles,17
rdr_tall,bench_verdicts_per_us,1089.7
rdr_tall,bench_window_end_ns,14455.6
rdr_tall,bench_window_start_ns,11724.6
rdr_tall,cell_area_um2,2743.05
rdr_tall,core_area_um2,253061
rdr_tall,die_area_um2,256151
rdr_tall,excepted_endpoints,1728
rdr_tall,exceptions,28
rdr_tall,hold_slack_ns,0.011296
rdr_tall,max_delays_ns,10.889
rdr_tall,period_ns,0.889
rdr_tall,power_mw,172.033
rdr_tall,setup_slack_ns,0.001782
rdr_tall,synth_cells,8551
rdr_tall,timed_endpoints,20546
rdr_tall,top_own_power_mw,15.4124
rdr_tall,wire_length_um,571629
