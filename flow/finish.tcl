source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
set checkpoint 9_eco.odb
source flow/open_corners.tcl
read_modes

set reports $flow_dir/reports
file mkdir $reports

filler_placement $fill_cells
global_connect
check_placement -verbose

# the database and DEF go out before extraction, which drops the router's patches
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog -remove_cells $fill_cells $flow_dir/final.v

# routed timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_scenes $reports/10_final_summary.rpt
report_checks -path_delay max -scenes slow -sort_by_slack -group_path_count 10 -digits 3 > $reports/10_final_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 10 -digits 3 > $reports/10_final_hold.rpt
report_limits $reports/10_final_limits.rpt
report_clocks $reports/10_final_clocks.rpt
report_design_area >> $reports/10_final_summary.rpt
