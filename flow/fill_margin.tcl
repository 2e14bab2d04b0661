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

# trunk nets and their wires
set trunk_nets {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend trunk_nets $net
  }
}
if {![llength $trunk_nets]} {
  error "fill margin: no net carries the trunk rule"
}
set trunk_timed [lmap net $trunk_nets {get_nets [string map {[ \\[ ] \\]} [$net getName]]}]

# wire boxes of the trunk, as {layer x0 y0 x1 y1}
set trunk_boxes {}
set shape [odb::dbShape]
set items [odb::dbWireShapeItr]
foreach net $trunk_nets {
  if {[$net getWire] eq "NULL"} {
    error "fill margin: trunk net [$net getName] has no routing"
  }
  $items begin [$net getWire]
  while {[$items next $shape]} {
    if {![$shape isVia]} {
      lappend trunk_boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
}

# clock nets below the trunk
set leaf_nets {}
set trunk_names [lmap net $trunk_nets {$net getName}]
foreach pin [get_pins -hierarchical -quiet {*/CLK */A_CLK}] {
  foreach net [get_nets -quiet -of_objects $pin] {
    set name [get_full_name $net]
    if {$name ni $trunk_names} {
      dict set leaf_nets $name $net
    }
  }
}
if {![dict size $leaf_nets]} {
  error "fill margin: no clock leaf net found"
}

proc total_capacitance {nets} {
  set total 0.0
  foreach net $nets {
    set total [expr {$total + [$net capacitance [sta::find_scene shift_slow] max]}]
  }
  return [expr {$total * 1e12}]
}

proc clear_fill {} {
  foreach fill [[ord::get_db_block] getFills] {
    odb::dbFill_destroy $fill
  }
}

# fill count and area by layer
proc fill_summary {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set counts {}
  set areas {}
  foreach fill [[ord::get_db_block] getFills] {
    set layer [[$fill getTechLayer] getName]
    set rect [$fill getRect]
    dict incr counts $layer
    if {![dict exists $areas $layer]} {
      dict set areas $layer 0.0
    }
    dict set areas $layer [expr {[dict get $areas $layer] + double([$rect dx]) * [$rect dy] / $dbu / $dbu}]
  }
  set text {}
  dict for {layer count} $counts {
    lappend text [format "%s %d (%.0f um2)" $layer $count [dict get $areas $layer]]
  }
  return [join $text ", "]
}

# trunk wire boxes in 20 um bins, each box entered in every bin within reach of it
proc trunk_bins {reach} {
  global trunk_boxes dbu
  set bin [expr {20 * $dbu}]
  set margin [expr {round($reach * $dbu)}]
  set bins {}
  foreach box $trunk_boxes {
    lassign $box layer x0 y0 x1 y1
    for {set bx [expr {($x0 - $margin) / $bin}]} {$bx <= ($x1 + $margin) / $bin} {incr bx} {
      for {set by [expr {($y0 - $margin) / $bin}]} {$by <= ($y1 + $margin) / $bin} {incr by} {
        dict lappend bins "$bx,$by" $box
      }
    }
  }
  return $bins
}

# distance from a fill shape to the nearest trunk wire on any layer and on its own layer, in um
proc fill_gap {fill bins} {
  global dbu
  set bin [expr {20 * $dbu}]
  set layer [[$fill getTechLayer] getName]
  set rect [$fill getRect]
  set fx0 [$rect xMin]
  set fy0 [$rect yMin]
  set fx1 [$rect xMax]
  set fy1 [$rect yMax]
  set any inf
  set same inf
  for {set bx [expr {$fx0 / $bin}]} {$bx <= $fx1 / $bin} {incr bx} {
    for {set by [expr {$fy0 / $bin}]} {$by <= $fy1 / $bin} {incr by} {
      if {![dict exists $bins "$bx,$by"]} {
        continue
      }
      foreach box [dict get $bins "$bx,$by"] {
        lassign $box box_layer x0 y0 x1 y1
        set dx [expr {max(0, $x0 - $fx1, $fx0 - $x1)}]
        set dy [expr {max(0, $y0 - $fy1, $fy0 - $y1)}]
        set gap [expr {hypot($dx, $dy) / $dbu}]
        set any [expr {min($any, $gap)}]
        if {$box_layer eq $layer} {
          set same [expr {min($same, $gap)}]
        }
      }
    }
  }
  list $any $same
}

# nearest fill beside a trunk wire on the wire's own layer
proc trunk_clearance {} {
  set bins [trunk_bins 5.0]
  set nearest inf
  foreach fill [[ord::get_db_block] getFills] {
    set nearest [expr {min($nearest, [lindex [fill_gap $fill $bins] 1])}]
  }
  return $nearest
}

# Fill on the given layers within the distance of a trunk wire is removed, as a no-fill marker over the
# trunk would keep the chip's filler out.
proc keep_out {distance layers} {
  set bins [trunk_bins $distance]
  set removed 0
  foreach fill [[ord::get_db_block] getFills] {
    if {[[$fill getTechLayer] getName] ni $layers} {
      continue
    }
    if {[lindex [fill_gap $fill $bins] 0] < $distance} {
      odb::dbFill_destroy $fill
      incr removed
    }
  }
  return $removed
}

# Sign-off scales the extracted capacitance by 1.12 at the slow corner and 0.88 at the fast one, so the
# functional scenes are timed from scaled copies of the extraction. The shift scenes keep the extraction.
set rc_scale {slow 1.12 fast 0.88}

proc scaled_parasitics {name} {
  global fill_dir rc_scale
  set spef $fill_dir/$name.spef
  write_spef $spef
  set in [open $spef]
  set text [read $in]
  close $in
  foreach {corner scale} $rc_scale {
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
      error "fill margin: no capacitance unit of 1 PF in $spef"
    }
    set out [open $fill_dir/$name.$corner.spef w]
    puts -nonewline $out $scaled
    close $out
    read_spef -corner $corner $fill_dir/$name.$corner.spef
    file delete $fill_dir/$name.$corner.spef
  }
  file delete $spef
}

proc worst_slack {scene side} {
  sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]
}

# figures of one case: clock net capacitance and shift slack as extracted, then tree insertion, SRAM clocks
# and functional slack at the scaled capacitance
proc case_figures {name} {
  global platform fill_dir trunk_timed leaf_nets
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  set figures [dict create fill [llength [[ord::get_db_block] getFills]] \
    trunk_cap [total_capacitance $trunk_timed] leaf_cap [total_capacitance [dict values $leaf_nets]]]
  foreach scene {shift_slow shift_fast} {
    dict set figures $scene max [worst_slack $scene max]
    dict set figures $scene min [worst_slack $scene min]
  }

  scaled_parasitics $name
  report_clocks $fill_dir/${name}_clocks.rpt
  report_scenes $fill_dir/${name}_scenes.rpt
  set trees [list clk [register_clock_pins clk *] axi_clk [register_clock_pins axi_clk *]]
  set sram_pins {}
  set banks [sram_banks_in_design]
  for {set bank 0} {$bank < $banks} {incr bank} {
    lappend sram_pins [get_pins [sram_name $bank]/A_CLK]
  }
  foreach scene {slow fast} {
    foreach {clock pins} $trees {
      lassign [tree_figures $pins $scene] count mean early late
      dict set figures $scene $clock mean $mean
      dict set figures $scene $clock spread [expr {$late - $early}]
    }
    lassign [tree_figures $sram_pins $scene] count mean early late
    dict set figures $scene sram early $early
    dict set figures $scene sram late $late
    dict set figures $scene max [worst_slack $scene max]
    dict set figures $scene min [worst_slack $scene min]
  }
  puts "fill margin: $name done, [dict get $figures fill] fill shapes"
  return $figures
}

# fill rules: the platform's, and the same with the kit filler's 0.42 um to other metal
set rule_files [list platform $platform/fill.json close $flow_dir/fill_close.json]
set keep_out_distance 2.0
set keep_out_trunk_layers {Metal4 Metal5}
set keep_out_stack {Metal3 Metal4 Metal5 TopMetal1}

set cases {}
dict set cases none [case_figures none]

foreach {name rules} $rule_files {
  clear_fill
  density_fill -rules $rules -area $die_area
  puts "fill margin: $name fill [fill_summary]"
  puts [format "fill margin: $name fill comes within %.2f um of a trunk wire on its layer" [trunk_clearance]]
  dict set cases $name [case_figures $name]
}

# keep-outs around the trunk, from the close fill
set removed [keep_out $keep_out_distance $keep_out_trunk_layers]
puts "fill margin: keep-out of $keep_out_distance um on $keep_out_trunk_layers removed $removed shapes"
puts [format "fill margin: keep_m4_m5 fill comes within %.2f um of a trunk wire on its layer" [trunk_clearance]]
dict set cases keep_m4_m5 [case_figures keep_m4_m5]

set removed [keep_out $keep_out_distance $keep_out_stack]
puts "fill margin: keep-out of $keep_out_distance um on $keep_out_stack removed $removed more shapes"
dict set cases keep_m3_tm1 [case_figures keep_m3_tm1]

# table of every case against the unfilled block
set out [open $fill_dir/fill_margin.rpt w]
puts $out "# Generated by make fill-margin (flow/fill_margin.tcl) from [file join $flow_dir $checkpoint], speed grade $speed_grade."
puts $out [format "%-12s %-5s %8s %10s %8s %10s %8s %8s %8s %8s" \
  case scene clk_mean clk_spread axi_mean axi_spread sram_min sram_max setup hold]
foreach {name figures} $cases {
  foreach scene {slow fast} {
    set row [dict get $figures $scene]
    puts $out [format "%-12s %-5s %8.4f %10.4f %8.4f %10.4f %8.4f %8.4f %8.4f %8.4f" $name $scene \
      [dict get $row clk mean] [dict get $row clk spread] [dict get $row axi_clk mean] [dict get $row axi_clk spread] \
      [dict get $row sram early] [dict get $row sram late] [dict get $row max] [dict get $row min]]
  }
}
puts $out ""
puts $out [format "%-12s %-5s %8s %10s %8s %10s %8s %8s %8s %8s" \
  change scene clk_mean clk_spread axi_mean axi_spread sram_min sram_max setup hold]
set base [dict get $cases none]
foreach {name figures} $cases {
  if {$name eq "none"} {
    continue
  }
  foreach scene {slow fast} {
    set row [dict get $figures $scene]
    set ref [dict get $base $scene]
    set deltas {}
    foreach key {{clk mean} {clk spread} {axi_clk mean} {axi_clk spread} {sram early} {sram late} max min} {
      lappend deltas [expr {1000 * ([dict get $row {*}$key] - [dict get $ref {*}$key])}]
    }
    puts $out [format "%-12s %-5s %8.1f %10.1f %8.1f %10.1f %8.1f %8.1f %8.1f %8.1f" $name $scene {*}$deltas]
  }
}
puts $out "(changes in ps)"
puts $out ""
puts $out "clock net capacitance and shift mode slack as extracted, without scaling"
puts $out [format "%-12s %7s %9s %9s %10s %10s %10s %10s" \
  case fill trunk_pf leaf_pf setup_slow hold_slow setup_fast hold_fast]
foreach {name figures} $cases {
  puts $out [format "%-12s %7d %9.4f %9.4f %10.4f %10.4f %10.4f %10.4f" $name [dict get $figures fill] \
    [dict get $figures trunk_cap] [dict get $figures leaf_cap] \
    [dict get $figures shift_slow max] [dict get $figures shift_slow min] \
    [dict get $figures shift_fast max] [dict get $figures shift_fast min]]
}
puts $out "trunk nets [llength $trunk_nets], leaf nets [dict size $leaf_nets], keep-out $keep_out_distance um"
close $out
puts "fill margin: written $fill_dir/fill_margin.rpt"
