name,figure,value
dorado_bf,bench_snapshot_cycles,32768
dorado_bf,cell_area_um2,880810
dorado_bf,core_area_um2,3.75507e+06
dorado_bf,die_area_um2,3.86358e+06
dorado_bf,excepted_endpoints,16
dorado_bf,exceptions,6
dorado_bf,hold_slack_ns,0.066465
dorado_bf,max_delays_ns,17.91
dorado_bf,period_ns,8.51
dorado_bf,power_mw,37.5995
dorado_bf,setup_slack_ns,1.35658
dorado_bf,synth_cells,38906
dorado_bf,timed_endpoints,34190
dorado_bf,wire_length_um,3.31816e+06
dorado_bf_1024x64,bench_snapshot_cycles,32768
dorado_bf_1024x64,cell_area_um2,833350
dorado_bf_1024x64,core_area_um2,3.3836e+06
dorado_bf_1024x64,die_area_um2,3.48688e+06
dorado_bf_1024x64,excepted_endpoints,16
dorado_bf_1024x64,exceptions,6
dorado_bf_1024x64,hold_slack_ns,0.11035
dorado_bf_1024x64,max_delays_ns,16.807
dorado_bf_1024x64,period_ns,7.407
dorado_bf_1024x64,power_mw,42.1199
dorado_bf_1024x64,setup_slack_ns,0.150522
dorado_bf_1024x64,synth_cells,37933
dorado_bf_1024x64,timed_endpoints,30950
dorado_bf_1024x64,wire_length_um,2.77115e+06
dorado_bf_135,bench_snapshot_cycles,32768
dorado_bf_135,cell_area_um2,880810
dorado_bf_135,core_area_um2,3.75507e+06
dorado_bf_135,die_area_um2,3.86358e+06
dorado_bf_135,excepted_endpoints,16
dorado_bf_135,exceptions,6
dorado_bf_135,hold_slack_ns,0.066465
dorado_bf_135,max_delays_ns,16.807
dorado_bf_135,period_ns,7.407
dorado_bf_135,power_mw,43.1906
dorado_bf_135,setup_slack_ns,0.207599
dorado_bf_135,synth_cells,38906
dorado_bf_135,timed_endpoints,34190
dorado_bf_135,wire_length_um,3.31816e+06
dorado_bf_compact,bench_snapshot_cycles,32768
dorado_bf_compact,cell_area_um2,881673
dorado_bf_compact,core_area_um2,3.0123e+06
dorado_bf_compact,die_area_um2,3.09333e+06
dorado_bf_compact,excepted_endpoints,16
dorado_bf_compact,exceptions,6
dorado_bf_compact,hold_slack_ns,0.131767
dorado_bf_compact,max_delays_ns,16.807
dorado_bf_compact,period_ns,7.407
dorado_bf_compact,power_mw,43.8965
dorado_bf_compact,setup_slack_ns,0.260905
dorado_bf_compact,synth_cells,38863
dorado_bf_compact,timed_endpoints,34246
dorado_bf_compact,wire_length_um,3.26244e+06
