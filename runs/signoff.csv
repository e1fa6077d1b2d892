name,figure,value
bayonne_me,bench_block_cycles,526
bayonne_me,bench_prediction_latency,16
bayonne_me,bench_sad_columns,1
bayonne_me,cell_area_um2,10715.8
bayonne_me,core_area_um2,39501.7
bayonne_me,die_area_um2,40382.7
bayonne_me,excepted_endpoints,15274
bayonne_me,exceptions,16
bayonne_me,hold_slack_ns,0.008705
bayonne_me,logic_power_mw,12.5144
bayonne_me,max_delays_ns,4.583
bayonne_me,period_ns,0.833
bayonne_me,power_mw,31.6849
bayonne_me,setup_slack_ns,0.028843
bayonne_me,synth_cells,51562
bayonne_me,timed_endpoints,65111
bayonne_me,wire_length_um,447650
bayonne_me_4k,bench_block_cycles,526
bayonne_me_4k,bench_prediction_latency,16
bayonne_me_4k,bench_sad_columns,1
bayonne_me_4k,cell_area_um2,10725.1
bayonne_me_4k,core_area_um2,27264.5
bayonne_me_4k,die_area_um2,27997.5
bayonne_me_4k,excepted_endpoints,15276
bayonne_me_4k,exceptions,16
bayonne_me_4k,hold_slack_ns,0.006982
bayonne_me_4k,logic_power_mw,12.38
bayonne_me_4k,max_delays_ns,4.583
bayonne_me_4k,period_ns,0.833
bayonne_me_4k,power_mw,31.8834
bayonne_me_4k,setup_slack_ns,0.016199
bayonne_me_4k,synth_cells,51694
bayonne_me_4k,timed_endpoints,64735
bayonne_me_4k,wire_length_um,399139
bayonne_me_compact,bench_block_cycles,526
bayonne_me_compact,bench_prediction_latency,16
bayonne_me_compact,bench_sad_columns,1
bayonne_me_compact,cell_area_um2,10407.1
bayonne_me_compact,core_area_um2,30177.7
bayonne_me_compact,die_area_um2,30948.7
bayonne_me_compact,excepted_endpoints,14843
bayonne_me_compact,exceptions,16
bayonne_me_compact,hold_slack_ns,0.006698
bayonne_me_compact,logic_power_mw,11.7141
bayonne_me_compact,max_delays_ns,4.583
bayonne_me_compact,period_ns,0.833
bayonne_me_compact,power_mw,30.8886
bayonne_me_compact,setup_slack_ns,0.024099
bayonne_me_compact,synth_cells,49537
bayonne_me_compact,timed_endpoints,63389
bayonne_me_compact,wire_length_um,425462
bayonne_me_eco1,bench_block_cycles,518
bayonne_me_eco1,bench_prediction_latency,16
bayonne_me_eco1,bench_sad_columns,1
bayonne_me_eco1,cell_area_um2,10189.3
bayonne_me_eco1,core_area_um2,39501.7
bayonne_me_eco1,die_area_um2,40382.7
bayonne_me_eco1,excepted_endpoints,14851
bayonne_me_eco1,exceptions,17
bayonne_me_eco1,hold_slack_ns,0.010602
bayonne_me_eco1,logic_power_mw,12.6474
bayonne_me_eco1,max_delays_ns,4.75
bayonne_me_eco1,period_ns,1
bayonne_me_eco1,power_mw,31.8097
bayonne_me_eco1,setup_slack_ns,0.040626
bayonne_me_eco1,synth_cells,49791
bayonne_me_eco1,timed_endpoints,61514
bayonne_me_eco1,wire_length_um,445485
