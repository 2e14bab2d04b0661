foreach lib $slow_libs {
  read_liberty $lib
}
read_db $flow_dir/$checkpoint
read_constraints $sdc_file
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
