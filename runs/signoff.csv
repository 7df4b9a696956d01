name,figure,value
vlsu,bench_load_cycles_per_register,2
vlsu,cell_area_um2,9637.72
vlsu,core_area_um2,28585.4
vlsu,die_area_um2,30070.9
vlsu,excepted_endpoints,0
vlsu,exceptions,2
vlsu,hold_slack_ns,0.001323
vlsu,period_ns,1.25
vlsu,power_mw,103.843
vlsu,setup_slack_ns,0.083264
vlsu,synth_cells,45822
vlsu,timed_endpoints,66502
vlsu,wire_length_um,541965
vlsu_900,bench_load_cycles_per_register,2
vlsu_900,cell_area_um2,9802.7
vlsu_900,core_area_um2,28585.4
vlsu_900,die_area_um2,30070.9
vlsu_900,excepted_endpoints,0
vlsu_900,exceptions,2
vlsu_900,hold_slack_ns,0.002215
vlsu_900,period_ns,1.111
vlsu_900,power_mw,113.499
vlsu_900,setup_slack_ns,0.045655
vlsu_900,synth_cells,46222
vlsu_900,timed_endpoints,67062
vlsu_900,wire_length_um,542035
vlsu_eco1,bench_load_cycles_per_register,2
vlsu_eco1,cell_area_um2,9900.29
vlsu_eco1,core_area_um2,28585.4
vlsu_eco1,die_area_um2,30070.9
vlsu_eco1,excepted_endpoints,0
vlsu_eco1,exceptions,2
vlsu_eco1,hold_slack_ns,0.001208
vlsu_eco1,period_ns,1.25
vlsu_eco1,power_mw,104.236
vlsu_eco1,setup_slack_ns,0.083088
vlsu_eco1,synth_cells,46308
vlsu_eco1,timed_endpoints,66798
vlsu_eco1,wire_length_um,553623
vlsu_eco2,bench_load_cycles_per_register,2
vlsu_eco2,cell_area_um2,9957.98
vlsu_eco2,core_area_um2,28585.4
vlsu_eco2,die_area_um2,30070.9
vlsu_eco2,excepted_endpoints,0
vlsu_eco2,exceptions,2
vlsu_eco2,hold_slack_ns,0.001405
vlsu_eco2,period_ns,1.25
vlsu_eco2,power_mw,104.233
vlsu_eco2,setup_slack_ns,0.083263
vlsu_eco2,synth_cells,47255
vlsu_eco2,timed_endpoints,67062
vlsu_eco2,wire_length_um,564571
vlsu_lp,bench_load_cycles_per_register,2
vlsu_lp,cell_area_um2,9851.4
vlsu_lp,core_area_um2,28585.4
vlsu_lp,die_area_um2,30070.9
vlsu_lp,excepted_endpoints,0
vlsu_lp,exceptions,2
vlsu_lp,hold_slack_ns,0.003021
vlsu_lp,period_ns,1.25
vlsu_lp,power_mw,39.1297
vlsu_lp,setup_slack_ns,0.108935
vlsu_lp,synth_cells,46646
vlsu_lp,timed_endpoints,67214
vlsu_lp,wire_length_um,549299
vlsu_lp_eco3,bench_load_cycles_per_register,2
vlsu_lp_eco3,cell_area_um2,9851.4
vlsu_lp_eco3,core_area_um2,28585.4
vlsu_lp_eco3,die_area_um2,30070.9
vlsu_lp_eco3,excepted_endpoints,0
vlsu_lp_eco3,exceptions,2
vlsu_lp_eco3,hold_slack_ns,0.003027
vlsu_lp_eco3,period_ns,1.25
vlsu_lp_eco3,power_mw,39.1302
vlsu_lp_eco3,setup_slack_ns,0.108863
vlsu_lp_eco3,synth_cells,46634
vlsu_lp_eco3,timed_endpoints,67220
vlsu_lp_eco3,wire_length_um,549723
