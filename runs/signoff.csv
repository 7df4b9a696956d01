name,figure,value
vlsu,bench_load_cycles_per_register,2
vlsu,cell_area_um2,9837.93
vlsu,core_area_um2,28585.4
vlsu,die_area_um2,30070.9
vlsu,excepted_endpoints,0
vlsu,exceptions,2
vlsu,hold_slack_ns,0.006243
vlsu,period_ns,1.25
vlsu,power_mw,103.8
vlsu,setup_slack_ns,0.113128
vlsu,synth_cells,46018
vlsu,timed_endpoints,66502
vlsu,wire_length_um,533921
