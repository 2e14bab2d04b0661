name,figure,value
dorado_bf,bench_snapshot_cycles,32768
dorado_bf,cell_area_um2,853008
dorado_bf,core_area_um2,3.75507e+06
dorado_bf,die_area_um2,3.86358e+06
dorado_bf,excepted_endpoints,16
dorado_bf,exceptions,6
dorado_bf,hold_slack_ns,0.068619
dorado_bf,max_delays_ns,17.91
dorado_bf,period_ns,8.51
dorado_bf,power_mw,36.2851
dorado_bf,setup_slack_ns,0.554965
dorado_bf,synth_cells,37418
dorado_bf,timed_endpoints,33756
dorado_bf,wire_length_um,3.17953e+06
