source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
set checkpoint 9_droute.odb
source flow/open_corners.tcl
source build/grade/clock_ndr.tcl
source flow/clock_wires.tcl
read_modes

set reports $flow_dir/reports
file mkdir $reports
set block [ord::get_db_block]

# timing on the routed wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_scenes $reports/9_eco_before.rpt

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# repair with the routed margins, the trunk held as special wires again
hold_trunk_wires
global_route -start_incremental
repair_limits $eco_slew_margin

# Hold repair at the tree stage pads the crossings from clk to axi_clk, because axi_clk lags clk there by
# about 0.5 ns more than on the routed tree. Where a layout sets a hold reach, delay cells on late paths
# come out one at a time while the routed hold slack through them stays above that reach.
if {[info exists eco_delay_reach]} {
  set removed 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set name [$inst getName]
    if {![string match sg13g2_dlygate* [[$inst getMaster] getName]] || [string match input* $name] || [string match output* $name]} {
      continue
    }
    set pin [get_pins $name/X]
    if {[get_property $pin slack_max] < $eco_setup_margin && [get_property $pin slack_min] > $eco_delay_reach} {
      remove_buffers $name
      incr removed
    }
  }
  puts "eco: $removed delay cells taken off late paths"
}
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $eco_hold_margin -allow_setup_violations
detailed_placement
check_placement -verbose

# nets of every new, moved or resized cell lose their wires and are routed again
set touched {}
foreach inst [$block getInsts] {
  set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco: [dict size $touched] nets to route again"
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_connect

if {[dict size $touched]} {
  global_route -end_incremental -congestion_report_file $reports/9_eco_congestion.rpt
  set_thread_count $route_threads
  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/9_eco_drc.rpt -drc_report_iter_step 8
} else {
  global_route -end_incremental
}
release_trunk_wires

check_antennas -report_file $reports/9_eco_antenna.rpt
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_scenes $reports/9_eco_after.rpt
write_db $flow_dir/9_eco.odb
