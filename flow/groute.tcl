source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
set checkpoint 7_spares.odb
source flow/open_corners.tcl
read_modes

set reports $flow_dir/reports
file mkdir $reports

# routing capacity
foreach {layer adjustment} $groute_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/8_groute_congestion.rpt -verbose

# limits and timing repaired on the global routes
estimate_parasitics -global_routing
report_scenes $reports/8_groute_routed.rpt
global_route -start_incremental
repair_limits
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_hold $hold_margin $reports/8_groute_scan_en_free.rpt
detailed_placement
global_route -end_incremental -congestion_report_file $reports/8_groute_congestion_repair.rpt

# antennas
repair_antennas $antenna_cell -ratio_margin $antenna_margin
global_connect
check_placement -verbose
check_antennas -report_file $reports/8_groute_antenna.rpt

# reports
estimate_parasitics -global_routing
report_scenes $reports/8_groute_summary.rpt
report_clocks $reports/8_groute_clocks.rpt
report_checks -path_delay max -scenes slow -sort_by_slack -group_path_count 10 -digits 3 > $reports/8_groute_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 10 -digits 3 > $reports/8_groute_hold.rpt
report_limits $reports/8_groute_limits.rpt
report_design_area >> $reports/8_groute_summary.rpt

write_db $flow_dir/8_groute.odb
