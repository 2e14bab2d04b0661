source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
set views_dir $::env(VIEWS_DIR)
set corner $::env(CORNER)
source flow/corner_libs.tcl

# one corner a session, or the fast model takes the slow delays
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_db $flow_dir/final.odb
read_spef $views_dir/$top.$corner.spef

# The mode's constraints without the input drivers, so that no arc carries the driver's delay, and with the
# grade's derates of this corner (SIGNOFF_ROLE).
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]

set model $::env(MODEL_LIB)
write_timing_model -library_name [file tail $model] -cell_name $top $model.lib.raw
