source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
set checkpoint 8_groute.odb
source flow/open_corners.tcl
source build/grade/clock_ndr.tcl
source flow/clock_wires.tcl
read_modes

set reports $flow_dir/reports
file mkdir $reports

# The router takes most of the run, and its result can follow the thread count.
set_thread_count $route_threads
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $reports/9_droute_drc.rpt -drc_report_iter_step 8

# the trunk's special wires become its own routing again
release_trunk_wires

check_antennas -report_file $reports/9_droute_antenna.rpt
check_placement -verbose

write_db $flow_dir/9_droute.odb
