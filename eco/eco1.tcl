source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
set eco_dir $::env(ECO_DIR)
set checkpoint final.odb
source flow/open_corners.tcl
source build/grade/clock_ndr.tcl
source flow/clock_wires.tcl
read_modes

set reports $eco_dir/reports
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(ECO_PLAN)
set record [open $reports/eco1_record.tsv w]

proc micron {value} {
  expr {$value / double($::dbu)}
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name in the released database"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name in the released database"
  }
  return $net
}

# nearest point of a net to a place, over the cells on it
proc net_distance {net point} {
  set best {}
  foreach iterm [$net getITerms] {
    set gap [distance [centre [$iterm getInst]] $point]
    if {$best eq "" || $gap < $best} {
      set best $gap
    }
  }
  foreach bterm [$net getBTerms] {
    if {![catch {$bterm getFirstPinLocation} location] && [llength $location] == 3 && [lindex $location 0]} {
      lassign $location found x y
      set gap [distance [list $x $y] $point]
      if {$best eq "" || $gap < $best} {
        set best $gap
      }
    }
  }
  return $best
}

proc nearest_net {names point} {
  set best {}
  foreach name $names {
    set net [find_net $name]
    set gap [net_distance $net $point]
    if {$best eq "" || $gap < [lindex $best 1]} {
      set best [list $net $gap]
    }
  }
  lindex $best 0
}

# spare groups with every input still on its tie
proc free_spares {} {
  set groups {}
  foreach inst [$::block getInsts] {
    if {![regexp {^(spare_\w+_\d+)_(inv|buf|nand2|nor2|mux2)$} [$inst getName] -> group kind]} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ![string match ${group}_* [[$iterm getNet] getName]]} {
        set free 0
      }
    }
    if {$free} {
      dict set groups $group $kind $inst
    }
  }
  return $groups
}

# The group with every kind needed that lies nearest, in sum, to the pins and nets its cells join.
proc nearest_group {kinds anchors} {
  set best {}
  dict for {group cells} [free_spares] {
    set missing [lmap kind $kinds {expr {[dict exists $cells $kind] ? [continue] : $kind}}]
    if {[llength $missing]} {
      continue
    }
    set point [centre [dict get $cells [lindex $kinds 0]]]
    set cost 0
    foreach anchor $anchors {
      lassign $anchor type value
      if {$type eq "point"} {
        incr cost [distance $value $point]
      } else {
        incr cost [net_distance [nearest_net $value $point] $point]
      }
    }
    if {$best eq "" || $cost < [lindex $best 1]} {
      set best [list $group $cost]
    }
  }
  if {$best eq ""} {
    error "eco: no spare group has a free [join $kinds {, }]"
  }
  return [lindex $best 0]
}

# a spare input leaves its tie for a net
proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set tie [$iterm getNet]
  foreach changed [list $tie $net] {
    if {![dict exists $::lengths [$changed getName]]} {
      dict set ::lengths [$changed getName] [wire_length $changed]
    }
  }
  $tie setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  lappend ::touched [$tie getName] [$net getName]
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  lappend ::touched $name
  return $net
}

proc note {patch item value} {
  puts $::record [join [list $patch $item $value] \t]
  puts "eco: $patch $item $value"
}

# slack at the changed registers, and the new paths from the data ports
set endpoints [list [find_inst [dict get $plan enable register]] [find_inst [dict get $plan revision register]]]
set scenes {slow fast shift_slow shift_fast}

proc path_slack {pin scene side} {
  with_output_to_variable text {
    report_checks -to [get_pins $pin] -path_delay $side -scenes $scene -digits 3 -format end
  }
  if {![regexp -line {\s([-0-9.]+)\s+\((MET|VIOLATED)\)$} $text -> slack]} {
    error "eco: no $side path to $pin in scene $scene"
  }
  return $slack
}

proc path_table {file stage} {
  set out [open $file a]
  foreach inst $::endpoints {
    set pin "[$inst getName]/D"
    foreach scene $::scenes {
      puts $out [format "%-8s %-34s %-11s %8.3f %8.3f" $stage $pin $scene \
        [path_slack $pin $scene max] [path_slack $pin $scene min]]
    }
  }
  close $out
}

set paths $reports/eco1_paths.rpt
set out [open $paths w]
puts $out [format "%-8s %-34s %-11s %8s %8s" stage endpoint scene setup hold]
close $out
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
path_table $paths before

set lengths {}
proc wire_length {net} {
  if {[$net getWire] eq "NULL"} {
    return 0
  }
  [$net getWire] getLength
}

set touched {}
hold_trunk_wires
global_route -start_incremental

# ENABLE is loaded from wdata[0] only where wdata[1] and wdata[2] are both 0, and keeps its value otherwise
set enable [dict get $plan enable]
set data_pin [dict get $enable data_pin]
set data_inst [find_inst [dict get $data_pin instance]]
set data_iterm [$data_inst findITerm [dict get $data_pin pin]]
set data_net [$data_iterm getNet]
if {[$data_net getName] ne [dict get $data_pin net]} {
  error "eco: [dict get $data_pin instance]/[dict get $data_pin pin] is on [$data_net getName], not [dict get $data_pin net]"
}
set group [nearest_group {mux2 nor2} [list \
  [list point [centre $data_inst]] \
  [list nets [dict get $enable q_nets]] \
  [list nets [dict get $enable wdata1_nets]] \
  [list nets [dict get $enable wdata2_nets]]]]
set mux [find_inst ${group}_mux2]
set nor [find_inst ${group}_nor2]
foreach inst [list $mux $nor] {
  $inst setDoNotTouch 0
}
set enable_q [nearest_net [dict get $enable q_nets] [centre $mux]]
set wdata1 [nearest_net [dict get $enable wdata1_nets] [centre $nor]]
set wdata2 [nearest_net [dict get $enable wdata2_nets] [centre $nor]]
set keep_n [new_net eco1_enable_load_n]
set load_data [new_net eco1_enable_data]
join_pin $nor A $wdata1
join_pin $nor B $wdata2
[$nor findITerm Y] connect $keep_n
join_pin $mux S $keep_n
join_pin $mux A1 $data_net
join_pin $mux A0 $enable_q
dict set lengths [$data_net getName] [wire_length $data_net]
$data_iterm disconnect
$data_iterm connect $load_data
[$mux findITerm X] connect $load_data
lappend touched [$data_net getName]
note enable register [dict get $enable register]
note enable group $group
note enable cells "[$nor getName] [$mux getName]"
note enable wdata1 [$wdata1 getName]
note enable wdata2 [$wdata2 getName]
note enable enable [$enable_q getName]
note enable data_pin "[$data_inst getName]/[[$data_iterm getMTerm] getName] from [$data_net getName]"

# bit 16 of the read data is 1 for INFO
set revision [dict get $plan revision]
set register [find_inst [dict get $revision register]]
set d_iterm [$register findITerm D]
set read_net [$d_iterm getNet]
if {[$read_net getName] ne [dict get $revision d_net]} {
  error "eco: [$register getName]/D is on [$read_net getName], not [dict get $revision d_net]"
}
set info_nets [dict get $revision info_nets]
if {![llength $info_nets]} {
  error "eco: no net decodes the INFO address alone"
}
set group [nearest_group {mux2} [list [list point [centre $register]] [list nets $info_nets]]]
set mux [find_inst ${group}_mux2]
$mux setDoNotTouch 0
set info [nearest_net $info_nets [centre $mux]]
set high [find_net ${group}_hi]
$high setDoNotTouch 0
set read_data [new_net eco1_read_data_16]
join_pin $mux S $info
join_pin $mux A1 $high
join_pin $mux A0 $read_net
$d_iterm disconnect
$d_iterm connect $read_data
[$mux findITerm X] connect $read_data
note revision register [$register getName]
note revision group $group
note revision cells [$mux getName]
note revision info [$info getName]
note revision constant [$high getName]

# used spares stay held from repair
foreach name [lsort -unique $touched] {
  set net [find_net $name]
  if {[string match spare_* $name]} {
    $net setDoNotTouch 1
  }
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

set touched [lsort -unique $touched]
note all nets_touched [llength $touched]
puts $record "nets\t[join $touched { }]"
global_connect

# The changed nets are routed below the clock trunk, so that Metal4, Metal5 and their vias keep the
# release's shapes wherever no changed net had wire there before.
source $::env(LAYOUT_HOOKS)
net_layer_range [lmap name $touched {find_net $name}] $::env(ECO_LAYERS)
global_route -end_incremental -congestion_report_file $reports/eco1_congestion.rpt
set_thread_count $route_threads
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $reports/eco1_drc.rpt -drc_report_iter_step 8
release_trunk_wires

check_antennas -report_file $reports/eco1_antenna.rpt
check_placement -verbose

# wire added on each changed net
set added 0
foreach name $touched {
  set before [expr {[dict exists $lengths $name] ? [dict get $lengths $name] : 0}]
  set after [wire_length [find_net $name]]
  set added [expr {$added + $after - $before}]
  puts $record [format "wire\t%s\t%.2f\t%.2f" $name [micron $before] [micron $after]]
}
note all wire_added_um [format %.2f [micron $added]]
close $record

# the database and DEF go out before extraction, which drops the router's patches
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog -remove_cells $fill_cells $eco_dir/final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_scenes $reports/eco1_summary.rpt
report_checks -path_delay max -scenes slow -sort_by_slack -group_path_count 10 -digits 3 > $reports/eco1_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 10 -digits 3 > $reports/eco1_hold.rpt
path_table $paths after
report_limits $reports/eco1_limits.rpt
report_clocks $reports/eco1_clocks.rpt
foreach bit {1 2} {
  report_checks -from [get_ports "s_axi_wdata\[$bit\]"] -to [get_pins "[[lindex $endpoints 0] getName]/D"] \
    -path_delay min -scenes {fast shift_fast} -digits 3 -fields {cap slew} >> $reports/eco1_wdata_hold.rpt
}
