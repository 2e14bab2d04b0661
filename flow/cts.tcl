source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
set checkpoint 6_dplace.odb
source flow/open_corners.tcl
set_mode func
read_constraints $sdc_file
source build/grade/clock_ndr.tcl
source flow/clock_tree.tcl
source flow/clock_wires.tcl

set reports $flow_dir/reports
file mkdir $reports
set block [ord::get_db_block]
set core [$block getCoreArea]

# floorplan as built
# the memory derivative's single macro row takes the 4:1 layout's tree
set row_tree [expr {$layout eq "wide" || $layout eq "1024x64"}]
if {$layout eq "1024x64" && $macro_arrangement ne "row"} {
  error "cts: no clock tree for the $macro_arrangement arrangement"
}
set srams {}
for {set bank 0} {$bank < $sram_banks} {incr bank} {
  set sram [$block findInst [sram_name $bank]]
  if {$sram eq "NULL"} {
    error "cts: the SRAM of bank $bank is missing"
  }
  lappend srams $sram
}
if {$layout eq "wide"} {
  set top_row [lmap bank {0 1 2 3} {[lindex $srams $bank] getBBox}]
  set bottom_row [lmap bank {4 5 6 7} {[lindex $srams $bank] getBBox}]
  set south [list [$core yMin] [[lindex $bottom_row 0] yMin]]
  set channel [list [[lindex $bottom_row 0] yMax] [[lindex $top_row 0] yMin]]
  set north [list [[lindex $top_row 0] yMax] [$core yMax]]
  set whole [list [$core yMin] [$core yMax]]
  set channel_middle [expr {([lindex $channel 0] + [lindex $channel 1]) / 2}]
  set gaps {}
  foreach left [lrange $top_row 0 2] right [lrange $top_row 1 3] {
    lappend gaps [expr {([$left xMax] + [$right xMin]) / 2}]
  }
  set south_limit [expr {([[lindex $bottom_row 0] yMin] + [[lindex $bottom_row 0] yMax]) / 2}]
  set north_limit [expr {([[lindex $top_row 0] yMin] + [[lindex $top_row 0] yMax]) / 2}]
} elseif {$layout eq "1024x64"} {
  # one row facing the south band, whose rows below the pins take the trunk
  set top_row [lmap sram $srams {$sram getBBox}]
  set row_box [lindex $top_row 0]
  set south [list [$core yMin] [$row_box yMin]]
  set north [list [$row_box yMax] [$core yMax]]
  # the trunk's strip, as high as the 4:1 layout's channel, since its buffers take the lowest rows that suit
  set channel [list [expr {[$row_box yMin] - round(($trunk_offset + $trunk_strip / 2) * 1000)}] \
    [expr {[$row_box yMin] - round($macro_halo * 1000)}]]
  set whole [list [$core yMin] [$core yMax]]
  set channel_middle [expr {[$row_box yMin] - round($trunk_offset * 1000)}]
  set gaps {}
  foreach left [lrange $top_row 0 end-1] right [lrange $top_row 1 end] {
    lappend gaps [expr {([$left xMax] + [$right xMin]) / 2}]
  }
  set south_limit [expr {([$row_box yMin] + [$row_box yMax]) / 2}]
  set north_limit $south_limit
} else {
  # macro rows south to north, each pair round a channel, with bands between the rows' middles
  set macro_rows [lsort -unique -integer -index 0 [lmap sram $srams {list [[$sram getBBox] yMin] [[$sram getBBox] yMax]}]]
  set limits [lmap row $macro_rows {expr {([lindex $row 0] + [lindex $row 1]) / 2}}]
  set band_names {south lower middle upper north}
  set band_ranges [dict create]
  foreach name $band_names low [concat [$core yMin] $limits] high [concat $limits [$core yMax]] {
    dict set band_ranges $name [list $low $high]
  }
  set channel [list [lindex $macro_rows 0 1] [lindex $macro_rows 1 0]]
  set upper_channel [list [lindex $macro_rows 2 1] [lindex $macro_rows 3 0]]
  # Spines run where their band has rows across the whole core, so that no leaf drop crosses a macro. A
  # leaf of the logic region keeps within the leaf drop of its spine's line.
  set spine_ranges [dict create south [list [$core yMin] [lindex $macro_rows 0 0]] lower $channel \
    middle [dict get $band_ranges middle] upper $upper_channel north [list [lindex $macro_rows 3 1] [$core yMax]]]
  set whole [list [$core yMin] [$core yMax]]
  set channel_middle [expr {([lindex $channel 0] + [lindex $channel 1]) / 2}]
  set columns_x [lsort -unique -integer [lmap sram $srams {[$sram getBBox] xMin}]]
  set logic_x0 [tcl::mathfunc::min {*}[lmap sram $srams {[$sram getBBox] xMax}]]
  set logic_x1 [lindex $columns_x end]
}

set tree_row_list [tree_rows]
held_cells
set tree_spine_count {clk {} axi {}}
store_obstacles

# SRAM clock pins and the scan clock mux come off the nets, to be joined to their own branches
foreach sram $srams {
  [$sram findITerm A_CLK] disconnect
}
set mux [$block findInst $axi_clock_mux]
set clk_net [[$block findBTerm clk] getNet]
set axi_net [[$block findBTerm axi_clk] getNet]
set mux_net [[$mux findITerm X] getNet]
[$mux findITerm A1] disconnect

# bands by height and sectors by the nearest gap
proc band_of {y} {
  if {!$::row_tree} {
    foreach name $::band_names {
      lassign [dict get $::band_ranges $name] low high
      if {$y < $high} {
        return $name
      }
    }
    return north
  }
  expr {$y < $::south_limit ? "south" : ($y < $::north_limit ? "channel" : "north")}
}
proc band_range {band} {
  if {!$::row_tree} {
    return [dict get $::spine_ranges $band]
  }
  set ::$band
}
proc sector_of {x} {
  set best 0
  set index 0
  foreach column $::column_targets {
    if {abs($x - $column) < abs($x - [lindex $::column_targets $best])} {
      set best $index
    }
    incr index
  }
  return $best
}

# clock gates cloned to the fanout limit, then leaf buffers over the sinks
puts "cts: [clone_clock_gates $gate_master $gate_cluster_size [expr {round($gate_cluster_span * 1000)}] $cts_cluster_size \
  $gate_sink_cap $gate_wire_cap] clock gate clones"
set clk_leaves [make_leaves $clk_net clk $leaf_master $gate_leaf_master $cts_cluster_size [expr {round($leaf_span * 1000)}]]
set axi_leaves [make_leaves $mux_net axi $leaf_master $gate_leaf_master $cts_cluster_size [expr {round($leaf_span * 1000)}]]
puts "cts: [llength $clk_leaves] clk leaf buffers, [llength $axi_leaves] axi_clk leaf buffers"

set input_offset [expr {[lindex [pin_stack_offset [[ord::get_db] findMaster $trunk_master] A] 0] -
  [lindex [pin_stack_offset [[ord::get_db] findMaster $trunk_master] X] 0]}]

# A Metal4 column through each macro gap and beyond the west end of the macro rows, and one for the axi_clk
# tree. The east end holds few cells, and a column there served a single leaf, so its leaves go to the column
# through the east gap.
if {$row_tree} {
  set column_targets [concat [expr {round($west_column_x * 1000)}] $gaps]
} else {
  # columns only cross the logic region between the macro columns, so the outer bands and channels take
  # spines from the outermost columns
  set column_targets {}
  if {$macro_arrangement eq "strip"} {
    lappend column_targets [expr {[$core xMin] + round($strip_column_x * 1000)}]
  }
  foreach share $column_shares {
    lappend column_targets [expr {round($logic_x0 + $share * ($logic_x1 - $logic_x0))}]
  }
}
set columns {}
set index 1
foreach target $column_targets {
  lappend columns [free_column $target {*}$whole clk_branch_${index}_net $input_offset {*}$channel]
  incr index
}
if {!$row_tree && $macro_arrangement ne "strip"} {
  set axi_column_x [expr {$logic_x0 / 1000.0 + $axi_column_offset}]
}
set axi_column [free_column [expr {round($axi_column_x * 1000)}] {*}$whole axi_branch_net $input_offset {*}$channel]
puts "cts: columns at [lmap x [concat $columns $axi_column] {expr {$x / 1000.0}}] um"

# ports
lassign [port_point clk] clk_port clk_x clk_y
lassign [port_point axi_clk] axi_port axi_x axi_y

# clock mux between the two port lines, its clk input at the top
[$mux findITerm A1] connect $clk_net
$mux setPlacementStatus PLACED
set mux_test [list apply {{clk_y axi_y inst} {
  if {[$inst getOrient] ne "MX"} {return 0}
  expr {[stack_clear [$inst findITerm A1] clk $clk_y high] && [stack_clear [$inst findITerm A0] axi_clk $axi_y low] &&
    [stack_clear [$inst findITerm X] [[[$inst findITerm X] getNet] getName]]}
}} $clk_y $axi_y]
place_free $mux [expr {round($mux_x * 1000)}] [expr {($clk_y + $axi_y) / 2}] $axi_y $clk_y $mux_test
set mux_clk [stack_keep [$mux findITerm A1] clk $clk_y high]
set mux_axi [stack_keep [$mux findITerm A0] axi_clk $axi_y low]
set mux_out [stack_keep [$mux findITerm X] [$mux_net getName]]

# root at the clk port, with the SRAM branch and a delay chain on its line
set root [new_cell clk_root $trunk_master]
set trunk_0 [new_net clk_trunk_0_net]
[$root findITerm A] connect $clk_net
[$root findITerm X] connect $trunk_0
set root_test [list apply {{clk_y inst} {
  expr {[stack_clear [$inst findITerm A] clk $clk_y] && [stack_clear [$inst findITerm X] clk_trunk_0_net]}
}} $clk_y]
place_free $root [expr {round($root_x * 1000)}] $clk_y {*}$channel $root_test
set root_in [stack_keep [$root findITerm A] clk $clk_y]
set root_out [stack_keep [$root findITerm X] clk_trunk_0_net]
set trunk_0_y [lindex $root_out 2]

set clk_pins [list [list $clk_port $clk_x $clk_y] $root_in $mux_clk]
set clk_xs [lmap pin $clk_pins {lindex $pin 1}]
if {![line_clear $clk_y [tcl::mathfunc::min {*}$clk_xs] [tcl::mathfunc::max {*}$clk_xs] clk]} {
  error "cts: the clk port line is blocked, $last_conflict"
}
line_keep $clk_y [tcl::mathfunc::min {*}$clk_xs] [tcl::mathfunc::max {*}$clk_xs] clk
plan_net $clk_net h $clk_y $clk_pins
set axi_pins [list [list $axi_port $axi_x $axi_y] $mux_axi]
if {![line_clear $axi_y $axi_x [lindex $mux_axi 1] axi_clk]} {
  error "cts: the axi_clk port line is blocked, $last_conflict"
}
line_keep $axi_y $axi_x [lindex $mux_axi 1] axi_clk
plan_net $axi_net h $axi_y $axi_pins

if {$row_tree} {
  set sram_spine [new_cell sram_clock_spine $trunk_master]
  set sram_net [new_net sram_clock_spine_net]
  [$sram_spine findITerm A] connect $trunk_0
  [$sram_spine findITerm X] connect $sram_net
  set sram_xs {}
  foreach bank {0 1 2 3} {
    set box [[[lindex $srams $bank] findITerm A_CLK] getBBox]
    lappend sram_xs [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  set sram_x2 [expr {[tcl::mathfunc::max {*}$sram_xs] + 20000}]
  set sram_test [list apply {{trunk_0_y root_x x2 inst} {
    lassign [pin_stack [$inst findITerm A]] ax ay
    lassign [pin_stack [$inst findITerm X]] x y
    expr {abs($y - $trunk_0_y) > 3000 && [stack_clear [$inst findITerm A] clk_trunk_0_net $trunk_0_y] && [stack_clear [$inst findITerm X] sram_clock_spine_net] &&
      [line_clear $trunk_0_y $root_x $ax clk_trunk_0_net] && [line_clear $y [expr {$x - 20000}] $x2 sram_clock_spine_net]}
  }} $trunk_0_y [lindex $root_out 1] $sram_x2]
  place_free $sram_spine [expr {round(($root_x + $sram_spine_offset) * 1000)}] $channel_middle {*}$channel $sram_test
  set sram_in [stack_keep [$sram_spine findITerm A] clk_trunk_0_net $trunk_0_y]
  set sram_out [stack_keep [$sram_spine findITerm X] sram_clock_spine_net]
  set sram_y [lindex $sram_out 2]
  dict lappend line_pins sram_clock_spine_net [lindex $sram_out 1]

  # The spine feeds one repeater between the second and third columns, which drives a line of its own to
  # every tap. One line from the west end to the last column gives the far taps a transition above the grade's
  # clock limit at sign-off, and a repeater for the east taps alone leaves the west banks too early.
  set repeat [new_cell sram_clock_repeat $trunk_master]
  set repeat_net [new_net sram_clock_repeat_net]
  [$repeat findITerm A] connect $sram_net
  [$repeat findITerm X] connect $repeat_net
  set repeat_x [expr {round(([lindex $sram_xs 1] + [lindex $sram_xs 2]) / 2)}]
  set tap_x1 [expr {[tcl::mathfunc::min {*}$sram_xs] - 20000}]
  set repeat_test [list apply {{sram_y spine_x x1 x2 inst} {
    lassign [pin_stack [$inst findITerm A]] ax ay
    lassign [pin_stack [$inst findITerm X]] x y
    expr {abs($y - $sram_y) > 3000 && [stack_clear [$inst findITerm A] sram_clock_spine_net $sram_y] &&
      [stack_clear [$inst findITerm X] sram_clock_repeat_net] && [line_clear $sram_y $spine_x $ax sram_clock_spine_net] &&
      [line_clear $y $x1 $x2 sram_clock_repeat_net]}
  }} $sram_y [lindex $sram_out 1] $tap_x1 $sram_x2]
  place_free $repeat $repeat_x $channel_middle {*}$channel $repeat_test
  set repeat_in [stack_keep [$repeat findITerm A] sram_clock_spine_net $sram_y]
  set repeat_out [stack_keep [$repeat findITerm X] sram_clock_repeat_net]
  set repeat_y [lindex $repeat_out 2]
  dict lappend line_pins sram_clock_repeat_net [lindex $repeat_out 1]
  finish_line $sram_net $sram_out [list $repeat_in]

  set sram_pins {}
  foreach column {0 1 2 3} x $sram_xs {
    set tap [new_cell sram_clock_tap_$column $sram_tap_cell]
    set tap_net [new_net sram_clock_$column]
    [$tap findITerm A] connect $repeat_net
    [$tap findITerm X] connect $tap_net
    foreach bank [list $column [expr {$column + 4}]] {
      if {$bank < [llength $srams]} {
        [[lindex $srams $bank] findITerm A_CLK] connect $tap_net
      }
    }
    lappend sram_pins [place_near $tap $x $channel_middle $repeat_y sram_clock_repeat_net]
  }
  finish_line $repeat_net $repeat_out $sram_pins
} else {
  # The SRAM branch drives a column between the channels in the middle of the logic region, with a line
  # along each channel to one tap for each facing pair of banks. Both channels take the same stages.
  set sram_spine [new_cell sram_clock_spine $trunk_master]
  set sram_net [new_net sram_clock_spine_net]
  [$sram_spine findITerm A] connect $trunk_0
  [$sram_spine findITerm X] connect $sram_net
  set sram_column [free_column [expr {($logic_x0 + $logic_x1) / 2}] [lindex $channel 0] [lindex $upper_channel 1] \
    sram_clock_spine_net $input_offset {*}$channel]
  set sram_test [list apply {{trunk_0_y root_x inst} {
    lassign [pin_stack [$inst findITerm A]] ax ay
    expr {[stack_clear [$inst findITerm A] clk_trunk_0_net $trunk_0_y] && [stack_clear [$inst findITerm X] sram_clock_spine_net] &&
      [line_clear $trunk_0_y $root_x $ax clk_trunk_0_net]}
  }} $trunk_0_y [lindex $root_out 1]]
  place_on_column $sram_spine X $sram_column $channel_middle {*}$channel $sram_test
  set sram_in [stack_keep [$sram_spine findITerm A] clk_trunk_0_net $trunk_0_y]
  line_keep $trunk_0_y [lindex $root_out 1] [lindex $sram_in 1] clk_trunk_0_net
  set sram_out [stack_keep [$sram_spine findITerm X] sram_clock_spine_net]
  dict set tree_spine_count sram {}
  set sram_pins [list $sram_out]
  set tap_index 0
  foreach range [list $channel $upper_channel] {
    set taps {}
    set banks {}
    foreach sram $srams {
      set box [$sram getBBox]
      if {[$box yMax] == [lindex $range 0] || [$box yMin] == [lindex $range 1]} {
        set pin [[$sram findITerm A_CLK] getBBox]
        dict lappend banks [expr {([$pin xMin] + [$pin xMax]) / 2}] $sram
      }
    }
    dict for {x pair} $banks {
      set tap [new_cell sram_clock_tap_$tap_index $sram_tap_cell]
      set tap_net [new_net sram_clock_$tap_index]
      [$tap findITerm X] connect $tap_net
      foreach sram $pair {
        [$sram findITerm A_CLK] connect $tap_net
      }
      lappend taps [list $x [expr {([lindex $range 0] + [lindex $range 1]) / 2}] $tap]
      incr tap_index
    }
    lappend sram_pins {*}[make_spines [list $taps] sram $sram_column {*}$range $sram_net $spine_master]
  }
  plan_net $sram_net v $sram_column $sram_pins
}

# the delay chain sets the registers' insertion against the SRAM branch, which leaves the root ahead of it
if {$row_tree} {
  set centre_x [expr {[lindex $columns 2] - round($centre_offset * 1000)}]
} else {
  set centre_x [expr {([lindex $columns 0] + [lindex $columns end]) / 2 - round($centre_offset * 1000)}]
}
lassign [make_chain $root_out $trunk_0 $trunk_delay_stages clk_delay $leaf_master \
  [expr {round(($root_x + $trunk_delay_offset) * 1000)}] [expr {round($chain_pitch * 1000)}] {*}$channel \
  $centre_x] chain_in chain_out chain_net
finish_line $trunk_0 $root_out [list $sram_in $chain_in]
line_keep [lindex $chain_out 2] [lindex $chain_out 1] $centre_x [$chain_net getName]

# the long line east to the centre driver, and the second line to the branches
set trunk_1 [new_net clk_trunk_1_net]
set trunk_1_x1 [expr {[lindex $columns 0] - 20000}]
set trunk_1_x2 [expr {[lindex $columns end] + 40000}]
set trunk_1_y {}
foreach ry [rows_near $channel_middle {*}$channel] {
  set y [expr {$ry + 1680}]
  if {[line_clear $y $trunk_1_x1 $trunk_1_x2 clk_trunk_1_net]} {
    set trunk_1_y $y
    break
  }
}
if {$trunk_1_y eq ""} {
  error "cts: no channel row is free for the branch line"
}
line_keep $trunk_1_y $trunk_1_x1 $trunk_1_x2 clk_trunk_1_net

set centre [new_cell clk_centre $trunk_master]
[$centre findITerm A] connect $chain_net
[$centre findITerm X] connect $trunk_1
set centre_test [list apply {{owner chain_x chain_y trunk_1_y inst} {
  lassign [pin_stack [$inst findITerm A]] x y
  expr {[stack_clear [$inst findITerm A] $owner $chain_y] && [stack_clear [$inst findITerm X] clk_trunk_1_net $trunk_1_y] &&
    [line_clear $chain_y $chain_x $x $owner]}
}} [$chain_net getName] [lindex $chain_out 1] [lindex $chain_out 2] $trunk_1_y]
place_free $centre $centre_x $channel_middle {*}$channel $centre_test
set centre_in [stack_keep [$centre findITerm A] [$chain_net getName] [lindex $chain_out 2]]
set centre_out [stack_keep [$centre findITerm X] clk_trunk_1_net $trunk_1_y]
finish_line $chain_net $chain_out [list $centre_in]

# branch buffers in the channel, output on their columns
set trunk_1_pins [list $centre_out]
set branch_nets {}
set branch_outs {}
set index 0
foreach column $columns {
  incr index
  set branch [new_cell clk_branch_$index $trunk_master]
  set branch_net [new_net clk_branch_${index}_net]
  [$branch findITerm A] connect $trunk_1
  [$branch findITerm X] connect $branch_net
  set test [list apply {{trunk_1_y owner inst} {
    expr {[stack_clear [$inst findITerm A] clk_trunk_1_net $trunk_1_y] && [stack_clear [$inst findITerm X] $owner]}
  }} $trunk_1_y [$branch_net getName]]
  place_on_column $branch X $column $channel_middle {*}$channel $test
  lappend trunk_1_pins [stack_keep [$branch findITerm A] clk_trunk_1_net $trunk_1_y]
  lappend branch_outs [stack_keep [$branch findITerm X] [$branch_net getName]]
  lappend branch_nets $branch_net
}
plan_net $trunk_1 h $trunk_1_y $trunk_1_pins

# spines by band and sector, fed from the branch columns
set sector_of_leaf {}
foreach leaf $clk_leaves {
  dict set sector_of_leaf [lindex $leaf 2] [sector_of [lindex $leaf 0]]
}

# A branch drives at most 8 spines, so leaves at the edge of a full sector move to the next column.
proc spine_count {leaves sectors sector} {
  set counts {}
  foreach leaf $leaves {
    if {[dict get $sectors [lindex $leaf 2]] == $sector} {
      dict incr counts [band_of [lindex $leaf 1]]
    }
  }
  set spines 0
  dict for {band count} $counts {
    incr spines [expr {($count + $::cts_cluster_size - 1) / $::cts_cluster_size}]
  }
  return $spines
}
for {set round 0} {$round < 400} {incr round} {
  set full {}
  for {set sector 0} {$sector < [llength $columns]} {incr sector} {
    if {[spine_count $clk_leaves $sector_of_leaf $sector] > $cts_cluster_size} {
      set full $sector
      break
    }
  }
  if {$full eq ""} {
    break
  }
  set best {}
  foreach leaf $clk_leaves {
    lassign $leaf x y inst
    if {[dict get $sector_of_leaf $inst] != $full} {
      continue
    }
    foreach next [list [expr {$full - 1}] [expr {$full + 1}]] {
      if {$next < 0 || $next >= [llength $columns]} {
        continue
      }
      set trial [dict replace $sector_of_leaf $inst $next]
      if {[spine_count $clk_leaves $trial $next] > $cts_cluster_size} {
        continue
      }
      set distance [expr {abs($x - [lindex $columns $next])}]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance $inst $next]
      }
    }
  }
  if {![llength $best]} {
    error "cts: the clk branches can't take [llength $clk_leaves] leaf buffers"
  }
  dict set sector_of_leaf [lindex $best 1] [lindex $best 2]
}
set regions {}
foreach leaf $clk_leaves {
  lassign $leaf x y inst
  dict lappend regions [band_of $y],[dict get $sector_of_leaf $inst] $leaf
}
set branch_pins [lmap out $branch_outs {list $out}]
foreach key [lsort [dict keys $regions]] {
  lassign [split $key ,] band sector
  set groups [split_groups [dict get $regions $key] $cts_cluster_size]
  set inputs [make_spines $groups clk [lindex $columns $sector] {*}[band_range $band] [lindex $branch_nets $sector] $spine_master]
  lset branch_pins $sector [concat [lindex $branch_pins $sector] $inputs]
}
foreach branch_net $branch_nets column $columns pins $branch_pins {
  foreach pin $pins {
    if {[lindex $pin 1] != $column} {
      error "cts: [[lindex $pin 0] getName /] is off the column of [$branch_net getName]"
    }
  }
  if {[llength $pins] > $cts_cluster_size + 1} {
    error "cts: [$branch_net getName] drives [expr {[llength $pins] - 1}] spines"
  }
  plan_net $branch_net v $column $pins
}

# axi_clk: the mux, a chain of buffers that brings the tree level with clk, and a column at the west end
lassign [make_chain $mux_out $mux_net $axi_chain_stages axi_clock_delay $leaf_master \
  [expr {[lindex $mux_out 1] + round($chain_pitch * 1000)}] [expr {round($chain_pitch * 1000)}] {*}$channel \
  [expr {$axi_column + $input_offset}]] chain_in previous previous_net
finish_line $mux_net $mux_out [list $chain_in]
set axi_root [new_cell axi_clock_root $trunk_master]
set axi_branch [new_net axi_branch_net]
[$axi_root findITerm A] connect $previous_net
[$axi_root findITerm X] connect $axi_branch
set test [list apply {{line owner x0 inst} {
  lassign [pin_stack [$inst findITerm A]] x y
  expr {[stack_clear [$inst findITerm A] $owner $line] && [stack_clear [$inst findITerm X] axi_branch_net] &&
    [line_clear $line $x0 $x $owner]}
}} [lindex $previous 2] [$previous_net getName] [lindex $previous 1]]
place_on_column $axi_root X $axi_column $channel_middle {*}$channel $test
set input [stack_keep [$axi_root findITerm A] [$previous_net getName] [lindex $previous 2]]
finish_line $previous_net $previous [list $input]
set axi_pins [list [stack_keep [$axi_root findITerm X] axi_branch_net]]
set groups [split_groups $axi_leaves $cts_cluster_size]
lappend axi_pins {*}[make_spines $groups axi $axi_column {*}$whole $axi_branch $spine_master]
plan_net $axi_branch v $axi_column $axi_pins

puts "cts: [dict size $tree_plans] trunk nets, [llength $tree_cells] tree cells"

# the rest of the cells round the tree
detailed_placement
check_placement -verbose
global_connect
hold_trunk_wires
estimate_parasitics -placement
read_modes
estimate_parasitics -placement
report_clocks $reports/7_cts_tree_built.rpt
report_scenes $reports/7_cts_tree_summary.rpt

repair_limits
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_hold $hold_margin $reports/7_cts_scan_en_free.rpt

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# reports
report_clocks $reports/7_cts_clocks.rpt
report_scenes $reports/7_cts_summary.rpt
report_checks -path_delay max -scenes slow -sort_by_slack -group_path_count 10 -digits 3 > $reports/7_cts_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 10 -digits 3 > $reports/7_cts_hold.rpt
report_limits $reports/7_cts_limits.rpt
report_design_area >> $reports/7_cts_summary.rpt

write_db $flow_dir/7_cts.odb
