source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
set views_dir $::env(VIEWS_DIR)
set mode $::env(MODE)

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $flow_dir/final.odb
read_spef $views_dir/$top.slow.spef

# port budgets against the routed trees, as at sign-off, with the grade's slow set
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
set_propagated_clock [all_clocks]

write_sdc $::env(HANDOFF_SDC)
