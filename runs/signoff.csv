name,figure,value
dorado_bf,bench_snapshot_cycles,32768
dorado_bf,cell_area_um2,888100
dorado_bf,core_area_um2,3.75507e+06
dorado_bf,die_area_um2,3.86358e+06
dorado_bf,excepted_endpoints,16
dorado_bf,exceptions,6
dorado_bf,hold_slack_ns,0.084359
dorado_bf,max_delays_ns,17.91
dorado_bf,period_ns,8.51
dorado_bf,power_mw,36.5373
dorado_bf,setup_slack_ns,0.68645
dorado_bf,synth_cells,38283
dorado_bf,timed_endpoints,35416
dorado_bf,wire_length_um,3.22359e+06
dorado_bf_eco1,bench_snapshot_cycles,32768
dorado_bf_eco1,cell_area_um2,888100
dorado_bf_eco1,core_area_um2,3.75507e+06
dorado_bf_eco1,die_area_um2,3.86358e+06
dorado_bf_eco1,excepted_endpoints,16
dorado_bf_eco1,exceptions,6
dorado_bf_eco1,hold_slack_ns,0.084359
dorado_bf_eco1,max_delays_ns,17.91
dorado_bf_eco1,period_ns,8.51
dorado_bf_eco1,power_mw,36.5368
dorado_bf_eco1,setup_slack_ns,0.68645
dorado_bf_eco1,synth_cells,38426
dorado_bf_eco1,timed_endpoints,35416
dorado_bf_eco1,wire_length_um,3.22544e+06
