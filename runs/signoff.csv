name,figure,value
cabac_engine,bench_group_cycles,34
cabac_engine,bench_one_engine_group_cycles,15
cabac_engine,bench_small_tu_group_cycles,41
cabac_engine,cell_area_um2,4133.47
cabac_engine,core_area_um2,9341.46
cabac_engine,die_area_um2,9807.56
cabac_engine,excepted_endpoints,0
cabac_engine,exceptions,4
cabac_engine,hold_slack_ns,0.018635
cabac_engine,period_ns,1.25
cabac_engine,power_mw,10.9585
cabac_engine,setup_slack_ns,0.034275
cabac_engine,synth_cells,26064
cabac_engine,timed_endpoints,20402
cabac_engine,wire_length_um,173156
