name,figure,value
cabac_engine,bench_group_cycles,34
cabac_engine,bench_one_engine_group_cycles,15
cabac_engine,bench_small_tu_group_cycles,41
cabac_engine,cell_area_um2,4088.39
cabac_engine,core_area_um2,9341.46
cabac_engine,die_area_um2,9807.56
cabac_engine,excepted_endpoints,0
cabac_engine,exceptions,4
cabac_engine,hold_slack_ns,0.000725
cabac_engine,period_ns,1.25
cabac_engine,power_mw,8.01716
cabac_engine,setup_slack_ns,0.072246
cabac_engine,synth_cells,21280
cabac_engine,timed_endpoints,21564
cabac_engine,wire_length_um,159776
cabac_engine_960,bench_group_cycles,34
cabac_engine_960,bench_one_engine_group_cycles,15
cabac_engine_960,bench_small_tu_group_cycles,41
cabac_engine_960,cell_area_um2,4118.94
cabac_engine_960,core_area_um2,9341.46
cabac_engine_960,die_area_um2,9807.56
cabac_engine_960,excepted_endpoints,0
cabac_engine_960,exceptions,4
cabac_engine_960,hold_slack_ns,0.012103
cabac_engine_960,period_ns,1.0417
cabac_engine_960,power_mw,9.39621
cabac_engine_960,setup_slack_ns,0.042711
cabac_engine_960,synth_cells,21362
cabac_engine_960,timed_endpoints,21564
cabac_engine_960,wire_length_um,153207
cabac_engine_compact,bench_group_cycles,34
cabac_engine_compact,bench_one_engine_group_cycles,15
cabac_engine_compact,bench_small_tu_group_cycles,41
cabac_engine_compact,cell_area_um2,4055.35
cabac_engine_compact,core_area_um2,7975.38
cabac_engine_compact,die_area_um2,8405.31
cabac_engine_compact,excepted_endpoints,0
cabac_engine_compact,exceptions,4
cabac_engine_compact,hold_slack_ns,0.017627
cabac_engine_compact,period_ns,1.25
cabac_engine_compact,power_mw,7.87683
cabac_engine_compact,setup_slack_ns,0.030372
cabac_engine_compact,synth_cells,21280
cabac_engine_compact,timed_endpoints,21564
cabac_engine_compact,wire_length_um,153014
wanaka_cabac,bench_group_cycles,34
wanaka_cabac,bench_one_engine_group_cycles,15
wanaka_cabac,bench_small_tu_group_cycles,41
wanaka_cabac,cell_area_um2,2441.13
wanaka_cabac,core_area_um2,5212.41
wanaka_cabac,die_area_um2,47709.5
wanaka_cabac,excepted_endpoints,3178
wanaka_cabac,exceptions,20
wanaka_cabac,hold_slack_ns,0.017574
wanaka_cabac,max_delays_ns,12
wanaka_cabac,period_ns,1.25
wanaka_cabac,power_mw,35.356
wanaka_cabac,setup_slack_ns,0.130042
wanaka_cabac,synth_cells,10199
wanaka_cabac,timed_endpoints,22774
wanaka_cabac,wire_length_um,175814
wanaka_cabac_960,bench_group_cycles,34
wanaka_cabac_960,bench_one_engine_group_cycles,15
wanaka_cabac_960,bench_small_tu_group_cycles,41
wanaka_cabac_960,cell_area_um2,2408.38
wanaka_cabac_960,core_area_um2,5212.41
wanaka_cabac_960,die_area_um2,47709.5
wanaka_cabac_960,excepted_endpoints,3178
wanaka_cabac_960,exceptions,20
wanaka_cabac_960,hold_slack_ns,0.013503
wanaka_cabac_960,max_delays_ns,11.5834
wanaka_cabac_960,period_ns,1.0417
wanaka_cabac_960,power_mw,41.5361
wanaka_cabac_960,setup_slack_ns,0.098595
wanaka_cabac_960,synth_cells,10270
wanaka_cabac_960,timed_endpoints,22774
wanaka_cabac_960,wire_length_um,170716
wanaka_cabac_compact,bench_group_cycles,34
wanaka_cabac_compact,bench_one_engine_group_cycles,15
wanaka_cabac_compact,bench_small_tu_group_cycles,41
wanaka_cabac_compact,cell_area_um2,2459.4
wanaka_cabac_compact,core_area_um2,4857.82
wanaka_cabac_compact,die_area_um2,41524.3
wanaka_cabac_compact,excepted_endpoints,3178
wanaka_cabac_compact,exceptions,20
wanaka_cabac_compact,hold_slack_ns,0.017182
wanaka_cabac_compact,max_delays_ns,12
wanaka_cabac_compact,period_ns,1.25
wanaka_cabac_compact,power_mw,34.697
wanaka_cabac_compact,setup_slack_ns,0.137518
wanaka_cabac_compact,synth_cells,10254
wanaka_cabac_compact,timed_endpoints,22774
wanaka_cabac_compact,wire_length_um,170437
wanaka_cabac_drop_flags,bench_group_cycles,34
wanaka_cabac_drop_flags,bench_one_engine_group_cycles,15
wanaka_cabac_drop_flags,bench_small_tu_group_cycles,41
wanaka_cabac_drop_flags,cell_area_um2,2461.89
wanaka_cabac_drop_flags,core_area_um2,5212.41
wanaka_cabac_drop_flags,die_area_um2,47709.5
wanaka_cabac_drop_flags,excepted_endpoints,3178
wanaka_cabac_drop_flags,exceptions,20
wanaka_cabac_drop_flags,hold_slack_ns,0.018185
wanaka_cabac_drop_flags,max_delays_ns,12
wanaka_cabac_drop_flags,period_ns,1.25
wanaka_cabac_drop_flags,power_mw,34.7134
wanaka_cabac_drop_flags,setup_slack_ns,0.083666
wanaka_cabac_drop_flags,synth_cells,10283
wanaka_cabac_drop_flags,timed_endpoints,22774
wanaka_cabac_drop_flags,wire_length_um,175336
