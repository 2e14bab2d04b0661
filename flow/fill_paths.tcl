source flow/settings.tcl
set flow_dir $::env(FILL_DIR)
set checkpoint final.odb
source flow/open_corners.tcl
read_modes

set fill_dir $::env(FILL_OUT)
file mkdir $fill_dir
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
set scene [sta::find_scene slow]

# The worst endpoints with fill are traced, and with them every endpoint within the window of the worst.
set least 20
set window 0.050
set limit 50
set nets_per_path 5

# The slow corner is timed as at sign-off and in the fill margin run, with the extracted capacitance 12% up.
proc slow_parasitics {name} {
  global fill_dir platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  set spef $fill_dir/$name.spef
  write_spef $spef
  set in [open $spef]
  set text [read $in]
  close $in
  if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT 1.12 PF" scaled]} {
    error "fill paths: no capacitance unit of 1 PF in $spef"
  }
  set out [open $fill_dir/$name.slow.spef w]
  puts -nonewline $out $scaled
  close $out
  read_spef -corner slow $fill_dir/$name.slow.spef
  file delete $spef $fill_dir/$name.slow.spef
}

proc worst_setup {} {
  sta::time_sta_ui [sta::worst_slack_scene $::scene max]
}

proc clear_fill {} {
  foreach fill [[ord::get_db_block] getFills] {
    odb::dbFill_destroy $fill
  }
}

proc pin_name {pin} {
  get_full_name $pin
}

# A port's pin has no net of its own in the timer, so its net is found by name.
proc pin_net {pin} {
  if {[$pin is_top_level_port]} {
    set nets [get_nets -quiet -of_objects $pin]
    if {[llength $nets] != 1} {
      error "fill paths: port [pin_name $pin] is on [llength $nets] nets"
    }
    return [lindex $nets 0]
  }
  set net [$pin net]
  if {$net eq "NULL"} {
    error "fill paths: pin [pin_name $pin] is on no net"
  }
  return $net
}

proc transition {path} {
  if {[regexp { slow ([v^])max } [$path tag] -> edge]} {
    return [expr {$edge eq "^" ? "rise" : "fall"}]
  }
  error "fill paths: no transition in the tag of [pin_name [$path pin]]"
}

# clock pin of the register or macro that drives an output pin
proc launch_pin {output} {
  set pins {}
  foreach edge [get_timing_edges -to $output] {
    if {[get_property $edge sense] ni {positive_unate negative_unate}} {
      set pin [get_property $edge from_pin]
      if {$pin ni $pins} {
        lappend pins $pin
      }
    }
  }
  if {[llength $pins] != 1} {
    error "fill paths: [pin_name $output] has [llength $pins] clock pins"
  }
  return [lindex $pins 0]
}

proc late_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 4 $pin}
  if {![regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "fill paths: no rising clock arrival at [pin_name $pin]"
  }
  expr {$late * 1000}
}

# Points of a path end, as {pin transition arrival_ps}, and its slack, required time and setup in ps. A path
# from a register starts at its output, so the clock pin is put in front to keep the clock to output delay
# with the first net.
proc path_record {path_end} {
  set points {}
  foreach point [$path_end points] {
    lappend points [list [$point pin] [transition $point] [expr {[$point arrival] * 1e12}]]
  }
  if {[llength $points] < 2} {
    error "fill paths: a path to [pin_name [$path_end pin]] has [llength $points] points"
  }
  set first [lindex $points 0 0]
  if {![$first is_top_level_port]} {
    set clock [launch_pin $first]
    set points [linsert $points 0 [list $clock rise [late_arrival $clock]]]
  }
  dict create points $points slack [expr {[$path_end slack] * 1e12}] \
    required [expr {[$path_end data_required_time] * 1e12}] setup [expr {[$path_end margin] * 1e12}]
}

# The path through exactly the same pins and edges, timed again.
proc retime {points} {
  set traced [lrange $points [expr {[[lindex $points 0 0] is_top_level_port] ? 0 : 1}] end]
  set first [lindex $traced 0]
  set last [lindex $traced end]
  set through {}
  foreach point [lrange $traced 1 end-1] {
    lappend through -[lindex $point 1]_through [lindex $point 0]
  }
  set ends [find_timing_paths -scenes slow -path_delay max -[lindex $first 1]_from [lindex $first 0] \
    {*}$through -[lindex $last 1]_to [lindex $last 0] -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] != 1} {
    error "fill paths: the path to [pin_name [lindex $last 0]] is not found again"
  }
  set record [path_record [lindex $ends 0]]
  if {[lmap point [dict get $record points] {lindex $point 0}] ne [lmap point $points {lindex $point 0}]} {
    error "fill paths: the path to [pin_name [lindex $last 0]] is timed through other pins"
  }
  return $record
}

# Each net of a path is taken from the input of its driver to the load on the path, so its delay is the
# driver's cell delay plus the wire. A port or the path's first pin has no cell delay.
proc path_stages {points} {
  set stages {}
  for {set index 1} {$index < [llength $points]} {incr index} {
    set load [lindex $points $index 0]
    if {![$load is_load]} {
      continue
    }
    set driver [lindex $points [expr {$index - 1}] 0]
    set net [pin_net $load]
    if {![$driver is_driver] || [get_full_name [pin_net $driver]] ne [get_full_name $net]} {
      error "fill paths: [pin_name $load] follows [pin_name $driver], which does not drive its net"
    }
    set start [expr {$index - 1}]
    if {$start > 0 && ![$driver is_top_level_port]} {
      set input [lindex $points [expr {$start - 1}] 0]
      if {![$input is_top_level_port] && [$input instance] eq [$driver instance]} {
        set start [expr {$start - 1}]
      }
    }
    lappend stages [list $net $driver $start [expr {$index - 1}] $index]
  }
  if {![llength $stages]} {
    error "fill paths: the path to [pin_name [lindex $points end 0]] has no net"
  }
  return $stages
}

# delay of each stage and of its wire, in ps
proc stage_delays {points stages} {
  lmap stage $stages {
    lassign $stage net driver start output load
    set arrival [lindex $points $load 2]
    list [expr {$arrival - [lindex $points $start 2]}] [expr {$arrival - [lindex $points $output 2]}]
  }
}

proc driver_master {driver} {
  if {[$driver is_top_level_port]} {
    return port
  }
  [[sta::sta_to_db_inst [$driver instance]] getMaster] getName
}

# Inserted cells keep the prefix that repair gave them (rebuffer, hold, input and so on), and synthesis
# cells are numbered alone.
proc driver_origin {driver} {
  if {[$driver is_top_level_port]} {
    return port
  }
  set name [get_full_name [$driver instance]]
  if {[regexp {^_[0-9]+_$} $name]} {
    return synthesis
  }
  if {[regexp {^([A-Za-z_]+?)_?[0-9]+$} $name -> prefix]} {
    return $prefix
  }
  return named
}

proc unit_of {pin} {
  set name [get_full_name [$pin instance]]
  set parts [split $name .]
  if {[llength $parts] < 2} {
    return top
  }
  join [lrange $parts 0 end-1] .
}

# routed length, bounding box of the pins in um, and load pins
proc net_shape {net} {
  global dbu
  set db_net [sta::sta_to_db_net $net]
  if {$db_net eq "NULL" || $db_net eq ""} {
    error "fill paths: net [get_full_name $net] is not in the database"
  }
  set wire [$db_net getWire]
  if {$wire eq "NULL"} {
    error "fill paths: net [$db_net getName] has no routing"
  }
  set box [$db_net getTermBBox]
  list [expr {double([$wire getLength]) / $dbu}] [expr {double([$box dx] + [$box dy]) / $dbu}] \
    [expr {[$db_net getITermCount] + [$db_net getBTermCount] - 1}]
}

proc net_capacitance {net} {
  expr {[$net capacitance $::scene max] * 1e15}
}

# filled timing
clear_fill
density_fill -rules $flow_dir/fill_close.json -area $die_area
set fill_count [llength [$block getFills]]
if {!$fill_count} {
  error "fill paths: the close fill placed no shape"
}
slow_parasitics paths_close
set worst_fill [worst_setup]

set found [find_timing_paths -scenes slow -path_delay max -group_path_count $limit -endpoint_path_count 1 \
  -unique_paths_to_endpoint -sort_by_slack]
set found [lsort -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : [$a slack] > [$b slack]}}}} $found]
set ends {}
foreach path_end $found {
  if {[llength $ends] >= $limit || ([llength $ends] >= $least && [$path_end slack] * 1e9 > $worst_fill + $window)} {
    break
  }
  lappend ends $path_end
}
if {[llength $ends] < $least} {
  error "fill paths: [llength $ends] setup paths found, fewer than $least"
}
if {abs([[lindex $ends 0] slack] * 1e9 - $worst_fill) > 1e-4} {
  error "fill paths: the worst path found has [expr {[[lindex $ends 0] slack] * 1e9}] ns, the worst slack is $worst_fill ns"
}

set paths {}
set nets {}
foreach path_end $ends {
  set record [path_record $path_end]
  set points [dict get $record points]
  set stages [path_stages $points]
  dict set record stages $stages
  dict set record fill_delays [stage_delays $points $stages]
  lappend paths $record
  foreach stage $stages {
    set net [lindex $stage 0]
    set name [get_full_name $net]
    if {![dict exists $nets $name]} {
      dict set nets $name [dict create net $net driver [lindex $stage 1] cap_fill [net_capacitance $net]]
    }
  }
}
puts "fill paths: [llength $paths] paths with fill, [dict size $nets] nets, worst setup $worst_fill ns"

# the same paths without fill
clear_fill
slow_parasitics paths_none
set worst_none [worst_setup]

set traced {}
foreach record $paths {
  set points [dict get $record points]
  set again [retime $points]
  dict set record none_slack [dict get $again slack]
  dict set record none_required [dict get $again required]
  dict set record none_setup [dict get $again setup]
  dict set record none_start [lindex [dict get $again points] 0 2]
  dict set record none_delays [stage_delays [dict get $again points] [dict get $record stages]]
  lappend traced $record
}
set paths $traced

dict for {name info} $nets {
  set net [dict get $info net]
  set driver [dict get $info driver]
  set master [driver_master $driver]
  set drive -
  regexp {_([0-9]+)$} $master -> drive
  lassign [net_shape $net] length span fanout
  dict set nets $name [dict merge $info [dict create cap_none [net_capacitance $net] master $master drive $drive \
    origin [driver_origin $driver] length $length span $span fanout $fanout]]
}

# The report is written under another name and renamed at the end, so a failed run leaves none.
file delete $fill_dir/fill_paths.rpt
set out [open $fill_dir/fill_paths.rpt.part w]
puts $out "# Generated by make fill-paths (flow/fill_paths.tcl) from [file join $flow_dir $checkpoint], speed grade\
  $speed_grade, slow corner, close fill."
puts $out [format "worst setup slack: %.4f ns without fill, %.4f ns with %d fill shapes, fill cost %.1f ps" \
  $worst_none $worst_fill $fill_count [expr {1000 * ($worst_none - $worst_fill)}]]
puts $out [format "paths: the %d worst endpoints with fill, at least %d and all within %.0f ps of the worst, at most %d" \
  [llength $paths] $least [expr {1000 * $window}] $limit]
puts $out ""

set net_header [format "  %-48s %7s %7s %6s %6s  %-20s %5s %6s %8s %8s %8s %8s" \
  net none_ps fill_ps delta wire driver drive fanout length_um span_um none_fF fill_fF]
set net_row "  %-48s %7.1f %7.1f %6.1f %6.1f  %-20s %5s %6d %8.1f %8.1f %8.2f %8.2f"

# every net of every path, for sorting elsewhere
set listing [open $fill_dir/fill_paths.tsv w]
puts $listing [join {endpoint fill_slack_ns none_slack_ns net driver master drive origin fanout length_um span_um \
  none_ps fill_ps delta_ps wire_delta_ps none_fF fill_fF} \t]

set by_net {}
set by_master {}
set by_origin {}
set by_unit {}
set by_band {}
set total_cost 0.0
set total_data 0.0
set total_clock 0.0
foreach record $paths {
  set points [dict get $record points]
  set endpoint [lindex $points end 0]
  set unit [unit_of $endpoint]
  set fill_slack [dict get $record slack]
  set none_slack [dict get $record none_slack]
  set launch [expr {[lindex $points 0 2] - [dict get $record none_start]}]
  set setup [expr {[dict get $record setup] - [dict get $record none_setup]}]
  set capture [expr {[dict get $record required] - [dict get $record none_required] + $setup}]
  set rows {}
  set data 0.0
  foreach stage [dict get $record stages] fill [dict get $record fill_delays] none [dict get $record none_delays] {
    set name [get_full_name [lindex $stage 0]]
    set delta [expr {[lindex $fill 0] - [lindex $none 0]}]
    set wire [expr {[lindex $fill 1] - [lindex $none 1]}]
    set data [expr {$data + $delta}]
    lappend rows [list $name [lindex $none 0] [lindex $fill 0] $delta $wire]

    set info [dict get $nets $name]
    puts $listing [join [list [pin_name $endpoint] [format %.4f [expr {$fill_slack / 1000}]] \
      [format %.4f [expr {$none_slack / 1000}]] $name [pin_name [dict get $info driver]] [dict get $info master] \
      [dict get $info drive] [dict get $info origin] [dict get $info fanout] [format %.1f [dict get $info length]] \
      [format %.1f [dict get $info span]] [format %.1f [lindex $none 0]] [format %.1f [lindex $fill 0]] \
      [format %.1f $delta] [format %.1f $wire] [format %.2f [dict get $info cap_none]] \
      [format %.2f [dict get $info cap_fill]]] \t]
    if {![dict exists $by_net $name]} {
      dict set by_net $name {paths 0 sum 0.0 max 0.0}
    }
    dict set by_net $name paths [expr {[dict get $by_net $name paths] + 1}]
    dict set by_net $name sum [expr {[dict get $by_net $name sum] + $delta}]
    dict set by_net $name max [expr {max([dict get $by_net $name max], $delta)}]
    set length [dict get $info length]
    set band [expr {$length < 50 ? "under 50" : $length < 100 ? "50 to 100" : $length < 200 ? "100 to 200" : "200 and over"}]
    foreach {table key} [list by_master [dict get $info master] by_origin [dict get $info origin] by_unit $unit \
      by_band [list $band [dict get $info drive]]] {
      if {![dict exists [set $table] $key]} {
        dict set $table $key {nets 0 sum 0.0 length 0.0}
      }
      dict update $table $key group {
        dict incr group nets
        dict set group sum [expr {[dict get $group sum] + $delta}]
        dict set group length [expr {[dict get $group length] + $length}]
      }
    }
  }
  set total_cost [expr {$total_cost + $none_slack - $fill_slack}]
  set total_data [expr {$total_data + $data}]
  set total_clock [expr {$total_clock + $launch - $capture + $setup}]

  puts $out "endpoint [pin_name $endpoint] from [pin_name [lindex $points 0 0]]"
  puts $out [format "  slack %.4f ns with fill, %.4f ns without, cost %.1f ps" \
    [expr {$fill_slack / 1000}] [expr {$none_slack / 1000}] [expr {$none_slack - $fill_slack}]]
  puts $out [format "  launch clock %+.1f ps, capture clock %+.1f ps, setup %+.1f ps, data %+.1f ps over %d nets" \
    $launch $capture $setup $data [llength $rows]]
  puts $out $net_header
  foreach row [lrange [lsort -real -decreasing -index 3 $rows] 0 [expr {$nets_per_path - 1}]] {
    lassign $row name none fill delta wire
    set info [dict get $nets $name]
    puts $out [format $net_row $name $none $fill $delta $wire [dict get $info master] [dict get $info drive] \
      [dict get $info fanout] [dict get $info length] [dict get $info span] [dict get $info cap_none] [dict get $info cap_fill]]
  }
  puts $out ""
}

close $listing

set count [llength $paths]
puts $out "summary over $count paths"
puts $out [format "  mean cost %.1f ps, of which data %.1f ps and clocks %.1f ps (launch less capture, with setup)" \
  [expr {$total_cost / $count}] [expr {$total_data / $count}] [expr {$total_clock / $count}]]
puts $out ""

puts $out "nets with the largest delay increase summed over the paths"
puts $out [format "  %-48s %5s %7s %6s  %-20s %-10s %6s %8s %8s %8s %8s" \
  net paths sum_ps max_ps driver origin fanout length_um span_um none_fF fill_fF]
set ranked [lsort -real -decreasing -stride 2 -index {1 3} $by_net]
foreach {name figures} [lrange $ranked 0 39] {
  set info [dict get $nets $name]
  puts $out [format "  %-48s %5d %7.1f %6.1f  %-20s %-10s %6d %8.1f %8.1f %8.2f %8.2f" $name \
    [dict get $figures paths] [dict get $figures sum] [dict get $figures max] [dict get $info master] \
    [dict get $info origin] [dict get $info fanout] [dict get $info length] [dict get $info span] \
    [dict get $info cap_none] [dict get $info cap_fill]]
}
puts $out ""

# Each group's share is its delay increase summed over the paths and divided by their count, so the shares
# of a table add up to the mean data delay increase of a path.
proc group_table {out title key_format key_header groups count} {
  puts $out $title
  puts $out [format "  $key_format %6s %9s %9s %10s" $key_header nets per_path per_net mean_um]
  foreach {key group} [lsort -real -decreasing -stride 2 -index {1 3} $groups] {
    set nets [dict get $group nets]
    puts $out [format "  $key_format %6d %9.1f %9.2f %10.1f" $key $nets [expr {[dict get $group sum] / $count}] \
      [expr {[dict get $group sum] / $nets}] [expr {[dict get $group length] / $nets}]]
  }
  puts $out ""
}

group_table $out "delay increase by driver master" %-24s master $by_master $count
group_table $out "delay increase by driver origin" %-24s origin $by_origin $count
group_table $out "delay increase by unit of the endpoint" %-40s unit $by_unit $count
set bands {}
dict for {key group} $by_band {
  dict set bands "[lindex $key 0] um, drive [lindex $key 1]" $group
}
group_table $out "delay increase by routed length and drive strength" %-28s band $bands $count
puts $out "(nets count a net once on each path, per_path and per_net in ps)"
close $out
file rename -force $fill_dir/fill_paths.rpt.part $fill_dir/fill_paths.rpt
puts "fill paths: written $fill_dir/fill_paths.rpt"
