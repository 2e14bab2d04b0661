source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $top

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# cell area with every flop as a scan flop
set scan_area [master_area [$db findMaster $scan_flop_master]]
set logic_area 0.0
set flop_count 0
set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [master_area $master]}]
  } elseif {[string match $flop_pattern [$master getName]]} {
    incr flop_count
  } else {
    set logic_area [expr {$logic_area + [master_area $master]}]
  }
}
set cell_area [expr {$logic_area + $flop_count * $scan_area}]
if {[llength $macros] != $sram_banks} {
  error "floorplan: expected $sram_banks macros, found [llength $macros]"
}

# die from the starting utilization, four times as wide as high
foreach lib [$db getLibs] {
  if {[$lib findSite $site_name] ne "NULL"} {
    set site [$lib findSite $site_name]
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set mx $core_margin_x
set my $core_margin_y
if {$layout eq "wide"} {
  set core_target [expr {($cell_area + $macro_area) / $start_utilization}]
  set a $die_aspect
  set b [expr {2 * $a * $my + 2 * $mx}]
  set c [expr {4 * $mx * $my - $core_target}]
  set die_height [expr {($b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]
  set core_height [snap_up [expr {$die_height - 2 * $my}] $row_height]
  puts [format "floorplan: the netlist at %.0f%% would set a core %.2f um high" [expr {100 * $start_utilization}] $core_height]

  # the outline stays the frozen netlist's, whatever a later revision's cell area gives
  if {[info exists die_outline_height]} {
    set core_height [expr {$die_outline_height - 2 * $my}]
  }
  set die_height [expr {$core_height + 2 * $my}]
  set die_width [expr {$a * $die_height}]
  set core_width [expr {$die_width - 2 * $mx}]
  set core_area [expr {$core_width * $core_height}]
} else {
  set die_width $die_slot_width
  set die_height $die_slot_height
  set core_width [expr {$die_width - $mx - $core_margin_east}]
  set core_height [expr {$die_height - 2 * $my}]
  set core_area [expr {$core_width * $core_height}]
  if {abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6} {
    error "floorplan: the slot's core is not a whole number of rows"
  }
}

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $mx $my [expr {$mx + $core_width}] [expr {$my + $core_height}]]

set core [$block getCoreArea]
if {[$core xMin] != round($mx * $dbu) || [$core yMin] != round($my * $dbu)} {
  error "floorplan: the core was moved off its margins"
}

foreach layer $track_layers {
  make_tracks $layer -x_pitch $track_x_pitch -y_pitch $track_y_pitch -x_offset 0 -y_offset 0
}
make_tracks TopMetal1
make_tracks TopMetal2

set_routing_layers -signal $signal_layers -clock $clock_layers

# macro rows
set sram_width [expr {double([[$db findMaster $sram_master] getWidth]) / $dbu}]
set sram_height [expr {double([[$db findMaster $sram_master] getHeight]) / $dbu}]
# the bank number is the generate index in the instance name
proc bank_of {inst} {
  set numbers [regexp -all -inline {\d+} [$inst getName]]
  if {[llength $numbers] != 1} {
    error "floorplan: no bank number in [$inst getName]"
  }
  return [lindex $numbers 0]
}

if {$layout eq "wide"} {
  set span [expr {4 * $sram_width + $gap_centre + 2 * $gap_side}]
  set west [snap [expr {$mx + ($core_width - $span) / 2}] $track_x_pitch]
  set columns [list $west]
  foreach gap [list $gap_side $gap_centre $gap_side] {
    # place_macro puts the pins on tracks and may move a macro by up to a track either way
    set x [expr {[lindex $columns end] + $sram_width + $gap + 2 * $track_x_pitch}]
    lappend columns [snap_up $x $track_x_pitch]
  }

  set bands [expr {($core_height - 2 * $sram_height - $channel_height) / 2}]
  set bottom_row [expr {$my + [snap $bands $row_height]}]
  set top_row [expr {$my + [snap [expr {$bottom_row - $my + $sram_height + $channel_height}] $row_height]}]
  set south_band [expr {$bottom_row - $my}]
  set channel [expr {$top_row - $bottom_row - $sram_height}]
  set north_band [expr {$my + $core_height - $top_row - $sram_height}]

  set placed {}
  foreach inst $macros {
    set bank [bank_of $inst]
    if {$bank < 0 || $bank > 7 || $bank in $placed} {
      error "floorplan: bank $bank of [$inst getName] is out of range or taken twice"
    }
    lappend placed $bank
    set x [lindex $columns [expr {$bank % 4}]]
    if {$bank < 4} {
      place_macro -macro_name [$inst getName] -location [list $x $top_row] -orientation R0
    } else {
      place_macro -macro_name [$inst getName] -location [list $x $bottom_row] -orientation MX
    }
    $inst setPlacementStatus FIRM
  }

  # gaps as placed
  set placed_x {}
  foreach bank {0 1 2 3} {
    foreach inst $macros {
      if {[bank_of $inst] == $bank} {
        lappend placed_x [expr {double([[$inst getBBox] xMin]) / $dbu}]
      }
    }
  }
  set gaps {}
  foreach column {0 1 2} least [list $gap_side $gap_centre $gap_side] {
    set gap [expr {[lindex $placed_x [expr {$column + 1}]] - [lindex $placed_x $column] - $sram_width}]
    if {$gap < $least} {
      error "floorplan: gap [format %.2f $gap] um after column $column is under $least um"
    }
    lappend gaps $gap
  }
} elseif {$layout eq "1024x64"} {
  set core_east [expr {$mx + $core_width}]
  set east_x [snap_down [expr {$core_east - $sram_width - 2 * $track_x_pitch}] $track_x_pitch]
  switch $macro_arrangement {
    row {
      # one row, flush with the core's east edge and facing the south band, banks 0 to 3 from the west
      set columns [list $east_x]
      foreach column {2 1 0} {
        set x [expr {[lindex $columns 0] - $sram_width - $column_gap - 2 * $track_x_pitch}]
        set columns [linsert $columns 0 [snap_down $x $track_x_pitch]]
      }
      set free_height [expr {$core_height - $sram_height}]
      set row_1 [expr {$my + [snap [expr {$south_share * $free_height}] $row_height]}]
      set macro_rows [list $row_1]
      set south_band [expr {$row_1 - $my}]
      set north_band [expr {$my + $core_height - $row_1 - $sram_height}]
    }
    ends {
      # a column of two at each end of the core round a channel, the west one beyond the registers' strip
      set west_x [snap_up [expr {$mx + $west_strip + $macro_halo}] $track_x_pitch]
      set columns [list $west_x $east_x]
      set rest [expr {$core_height - 2 * $sram_height - $channel_height}]
      set row_1 [expr {$my + [snap [expr {$rest / 2}] $row_height]}]
      set row_2 [expr {$my + [snap [expr {$row_1 - $my + $sram_height + $channel_height}] $row_height]}]
      set macro_rows [list $row_1 $row_2]
      set south_band [expr {$row_1 - $my}]
      set channel [expr {$row_2 - $row_1 - $sram_height}]
      set north_band [expr {$my + $core_height - $row_2 - $sram_height}]
    }
    default {
      error "floorplan: no macro arrangement $macro_arrangement"
    }
  }

  set placed {}
  foreach inst $macros {
    set bank [bank_of $inst]
    if {$bank < 0 || $bank >= $sram_banks || $bank in $placed} {
      error "floorplan: bank $bank of [$inst getName] is out of range or taken twice"
    }
    lappend placed $bank
    if {$macro_arrangement eq "row"} {
      place_macro -macro_name [$inst getName] -location [list [lindex $columns $bank] $row_1] -orientation R0
    } else {
      # banks 0 and 1 above the channels, 2 and 3 below them
      set x [lindex $columns [expr {$bank % 2}]]
      if {$bank < 2} {
        place_macro -macro_name [$inst getName] -location [list $x $row_2] -orientation R0
      } else {
        place_macro -macro_name [$inst getName] -location [list $x $row_1] -orientation MX
      }
    }
    $inst setPlacementStatus FIRM
  }
  set placed_x [lsort -real -unique [lmap inst $macros {expr {double([[$inst getBBox] xMin]) / $dbu}}]]
  set gaps {}
  foreach left [lrange $placed_x 0 end-1] right [lrange $placed_x 1 end] {
    lappend gaps [expr {$right - $left - $sram_width}]
  }
  if {$macro_arrangement eq "row" && [tcl::mathfunc::min {*}$gaps] < $column_gap} {
    error "floorplan: a macro gap is under $column_gap um"
  }
} else {
  # two columns, banks 0, 1, 4 and 5 round the lower channel and 2, 3, 6 and 7 round the upper one, each bank
  # facing the bank four above or below it across its channel
  set core_east [expr {$mx + $core_width}]
  set east_x [snap_down [expr {$core_east - $sram_width - 2 * $track_x_pitch}] $track_x_pitch]
  switch $macro_arrangement {
    east {
      set west_x [snap_down [expr {$east_x - $column_gap - $sram_width - 2 * $track_x_pitch}] $track_x_pitch]
    }
    split {
      set west_x [snap_up [expr {$mx + 2 * $track_x_pitch}] $track_x_pitch]
    }
    strip {
      set west_x [snap_up [expr {$mx + $west_strip + $macro_halo}] $track_x_pitch]
    }
    default {
      error "floorplan: no macro arrangement $macro_arrangement"
    }
  }
  set columns [list $west_x $east_x]
  set rest [expr {$core_height - 4 * $sram_height - 2 * $channel_height}]
  set row_1 [expr {$my + [snap [expr {$rest / 2}] $row_height]}]
  set row_2 [expr {$my + [snap [expr {$row_1 - $my + $sram_height + $channel_height}] $row_height]}]
  set row_3 [expr {$my + [snap_up [expr {$row_2 - $my + $sram_height + $back_to_back_gap}] $row_height]}]
  set row_4 [expr {$my + [snap [expr {$row_3 - $my + $sram_height + $channel_height}] $row_height]}]
  set macro_rows [list $row_1 $row_2 $row_3 $row_4]
  set south_band [expr {$row_1 - $my}]
  set lower_channel [expr {$row_2 - $row_1 - $sram_height}]
  set middle_gap [expr {$row_3 - $row_2 - $sram_height}]
  set upper_channel [expr {$row_4 - $row_3 - $sram_height}]
  set north_band [expr {$my + $core_height - $row_4 - $sram_height}]
  set bank_rows {0 row_2 1 row_2 4 row_1 5 row_1 2 row_4 3 row_4 6 row_3 7 row_3}

  set placed {}
  foreach inst $macros {
    set bank [bank_of $inst]
    if {$bank < 0 || $bank > 7 || $bank in $placed} {
      error "floorplan: bank $bank of [$inst getName] is out of range or taken twice"
    }
    lappend placed $bank
    set x [lindex $columns [expr {$bank % 2}]]
    set y [set [dict get $bank_rows $bank]]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [expr {$bank < 4 ? "R0" : "MX"}]
    $inst setPlacementStatus FIRM
  }
  set placed_x {}
  foreach bank {0 1} {
    foreach inst $macros {
      if {[bank_of $inst] == $bank} {
        lappend placed_x [expr {double([[$inst getBBox] xMin]) / $dbu}]
      }
    }
  }
  set gaps [list [expr {[lindex $placed_x 1] - [lindex $placed_x 0] - $sram_width}]]
  if {$macro_arrangement eq "east" && [lindex $gaps 0] < $column_gap} {
    error "floorplan: the column gap [format %.2f [lindex $gaps 0]] um is under $column_gap um"
  }
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

if {$layout eq "wide"} {
  # no rows in the gaps between macros, which are kept for buses and clock branches
  foreach row [$block getRows] {
    set box [$row getBBox]
    foreach y [list $bottom_row $top_row] {
      foreach column {0 1 2} {
        set x0 [expr {round(([lindex $placed_x $column] + $sram_width) * $dbu)}]
        set x1 [expr {round([lindex $placed_x [expr {$column + 1}]] * $dbu)}]
        set y0 [expr {round(($y - $macro_halo) * $dbu)}]
        set y1 [expr {round(($y + $sram_height + $macro_halo) * $dbu)}]
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
          odb::dbRow_destroy $row
        }
      }
    }
  }
} elseif {$layout eq "1024x64" && $macro_arrangement eq "row"} {
  # no rows in the gaps, which are kept for the write bus and the clock columns
  foreach row [$block getRows] {
    set box [$row getBBox]
    foreach column {0 1 2} {
      set x0 [expr {round(([lindex $placed_x $column] + $sram_width) * $dbu)}]
      set x1 [expr {round([lindex $placed_x [expr {$column + 1}]] * $dbu)}]
      set y0 [expr {round(($row_1 - $macro_halo) * $dbu)}]
      set y1 [expr {round(($row_1 + $sram_height + $macro_halo) * $dbu)}]
      if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        odb::dbRow_destroy $row
        break
      }
    }
  }
} elseif {$layout eq "compact" && $macro_arrangement eq "east"} {
  # no rows in the gap between the columns beside a macro row
  set x0 [expr {round(([lindex $placed_x 0] + $sram_width) * $dbu)}]
  set x1 [expr {round([lindex $placed_x 1] * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    foreach y $macro_rows {
      set y0 [expr {round(($y - $macro_halo) * $dbu)}]
      set y1 [expr {round(($y + $sram_height + $macro_halo) * $dbu)}]
      if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        odb::dbRow_destroy $row
        break
      }
    }
  }
}

# pins
proc spread_pins {names edge from to layer} {
  global die_width die_height track_x_pitch track_y_pitch pin_length
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  set width [expr {double([[[ord::get_db_tech] findLayer $layer] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      north {
        set location [list [snap $along $track_x_pitch] [expr {$die_height - $pin_length / 2}]]
        set size [list $width $pin_length]
      }
      south {
        set location [list [snap $along $track_x_pitch] [expr {$pin_length / 2}]]
        set size [list $width $pin_length]
      }
      west {
        set location [list [expr {$pin_length / 2}] [snap $along $track_y_pitch]]
        set size [list $pin_length $width]
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc bus {name high {low 0}} {
  set bits {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

if {$layout eq "wide"} {
  # channelizer, element by element over the azimuth region
  set chan_pins [concat chan_valid chan_ready [bus chan_row 2] [bus chan_bin 3]]
  for {set element 0} {$element < 16} {incr element} {
    set low [expr {12 * $element}]
    lappend chan_pins {*}[bus chan_i [expr {$low + 11}] $low] {*}[bus chan_q [expr {$low + 11}] $low]
  }
  spread_pins $chan_pins north [expr {[lindex $chan_span 0] * $die_width}] [expr {[lindex $chan_span 1] * $die_width}] $pin_layer_north_south

  # detector, over the output stage
  set det_pins [concat det_valid det_ready [bus det_beam 8] [bus det_bin 3] [bus det_i 15] [bus det_q 15]]
  spread_pins $det_pins south [expr {[lindex $det_span 0] * $die_width}] [expr {[lindex $det_span 1] * $die_width}] $pin_layer_north_south

  # west edge: scan beside the south band, clocks and resets at the channel, registers beside the north band
  set scan_pins [concat scan_en scan_mode [bus scan_in 7] [bus scan_out 7]]
  spread_pins $scan_pins west $my [expr {$bottom_row - $macro_halo}] $pin_layer_west

  set channel_middle [expr {$bottom_row + $sram_height + $channel / 2}]
  spread_pins {axi_rst_n} west [expr {$channel_middle - 30}] [expr {$channel_middle - 15}] $pin_layer_west

  # The clock pins sit on the middle of a row, clear of the supply vias at the rails, with the row of the scan
  # clock mux between them.
  set clock_row [expr {$my + floor(($channel_middle - $my) / $row_height) * $row_height}]
  set clock_width [expr {double([[[ord::get_db_tech] findLayer $pin_layer_clock] getWidth]) / $dbu}]
  foreach {name row} [list clk $clock_row axi_clk [expr {$clock_row - 2 * $row_height}]] {
    place_pin -pin_name $name -layer $pin_layer_clock -location [list [expr {$pin_length / 2}] [expr {$row + 4 * $track_y_pitch}]] \
      -pin_size [list $pin_length $clock_width] -force_to_die_boundary
  }
  spread_pins {rst_n} west [expr {$channel_middle + 5}] [expr {$channel_middle + 15}] $pin_layer_west

  set axi_pins {}
  foreach port [get_ports s_axi_*] {
    lappend axi_pins [get_full_name $port]
  }
  set axi_pins [lsort -dictionary $axi_pins]
  spread_pins $axi_pins west [expr {$top_row - $macro_halo}] [expr {$my + $core_height}] $pin_layer_west
} elseif {$layout eq "1024x64"} {
  # the logic region: east of the registers' strip, or between the columns
  if {$macro_arrangement eq "row"} {
    set logic_x0 [expr {$mx + $west_strip}]
    set logic_x1 [expr {$mx + $core_width}]
    set channel_middle [expr {$row_1 - $trunk_offset}]
    set scan_high [expr {$channel_middle - 40}]
    set axi_low [expr {$row_1 + $sram_height / 2}]
  } else {
    set logic_x0 [expr {[lindex $placed_x 0] + $sram_width + $macro_halo}]
    set logic_x1 [expr {[lindex $placed_x 1] - $macro_halo}]
    set channel_middle [expr {$row_1 + $sram_height + $channel / 2}]
    set scan_high [expr {$row_1 - $macro_halo}]
    set axi_low [expr {$row_2 + $sram_height / 2}]
  }
  set chan_pins [concat chan_valid chan_ready [bus chan_row 2] [bus chan_bin 3]]
  for {set element 0} {$element < 16} {incr element} {
    set low [expr {12 * $element}]
    lappend chan_pins {*}[bus chan_i [expr {$low + 11}] $low] {*}[bus chan_q [expr {$low + 11}] $low]
  }
  set logic_width [expr {$logic_x1 - $logic_x0}]
  spread_pins $chan_pins north [expr {$logic_x0 + [lindex $chan_span 0] * $logic_width}] \
    [expr {$logic_x0 + [lindex $chan_span 1] * $logic_width}] $pin_layer_north_south
  set det_pins [concat det_valid det_ready [bus det_beam 8] [bus det_bin 3] [bus det_i 15] [bus det_q 15]]
  spread_pins $det_pins south [expr {$logic_x0 + [lindex $det_span 0] * $logic_width}] \
    [expr {$logic_x0 + [lindex $det_span 1] * $logic_width}] $pin_layer_north_south

  # west edge: scan low, clocks and resets at the trunk's line, registers above
  set scan_pins [concat scan_en scan_mode [bus scan_in 7] [bus scan_out 7]]
  spread_pins $scan_pins west $my $scan_high $pin_layer_west
  spread_pins {axi_rst_n} west [expr {$channel_middle - 30}] [expr {$channel_middle - 15}] $pin_layer_west
  set clock_row [expr {$my + 2 * floor(($channel_middle - $my) / $row_height / 2) * $row_height}]
  set clock_width [expr {double([[[ord::get_db_tech] findLayer $pin_layer_clock] getWidth]) / $dbu}]
  foreach {name row} [list clk $clock_row axi_clk [expr {$clock_row - 2 * $row_height}]] {
    place_pin -pin_name $name -layer $pin_layer_clock -location [list [expr {$pin_length / 2}] [expr {$row + 4 * $track_y_pitch}]] \
      -pin_size [list $pin_length $clock_width] -force_to_die_boundary
  }
  spread_pins {rst_n} west [expr {$channel_middle + 5}] [expr {$channel_middle + 15}] $pin_layer_west
  set axi_pins {}
  foreach port [get_ports s_axi_*] {
    lappend axi_pins [get_full_name $port]
  }
  set axi_pins [lsort -dictionary $axi_pins]
  spread_pins $axi_pins west $axi_low [expr {$my + $core_height}] $pin_layer_west
} else {
  # the logic region beside or between the columns
  if {$macro_arrangement eq "east"} {
    set logic_x0 $mx
    set logic_x1 [expr {[lindex $placed_x 0] - $macro_halo}]
  } else {
    set logic_x0 [expr {[lindex $placed_x 0] + $sram_width + $macro_halo}]
    set logic_x1 [expr {[lindex $placed_x 1] - $macro_halo}]
  }
  set chan_pins [concat chan_valid chan_ready [bus chan_row 2] [bus chan_bin 3]]
  for {set element 0} {$element < 16} {incr element} {
    set low [expr {12 * $element}]
    lappend chan_pins {*}[bus chan_i [expr {$low + 11}] $low] {*}[bus chan_q [expr {$low + 11}] $low]
  }
  spread_pins $chan_pins north [expr {$logic_x0 + 20}] [expr {$logic_x1 - 20}] $pin_layer_north_south
  set det_pins [concat det_valid det_ready [bus det_beam 8] [bus det_bin 3] [bus det_i 15] [bus det_q 15]]
  set logic_middle [expr {($logic_x0 + $logic_x1) / 2}]
  spread_pins $det_pins south [expr {$logic_middle - 100}] [expr {$logic_middle + 100}] $pin_layer_north_south

  # west edge: scan beside the south band, clocks and resets at the lower channel, registers above
  set scan_pins [concat scan_en scan_mode [bus scan_in 7] [bus scan_out 7]]
  spread_pins $scan_pins west $my [expr {$row_1 - $macro_halo}] $pin_layer_west
  set channel_middle [expr {$row_1 + $sram_height + $lower_channel / 2}]
  spread_pins {axi_rst_n} west [expr {$channel_middle - 30}] [expr {$channel_middle - 15}] $pin_layer_west
  # the clock row has an even index, so that the scan clock mux row below it is flipped, as the tree wants
  set clock_row [expr {$my + 2 * floor(($channel_middle - $my) / $row_height / 2) * $row_height}]
  set clock_width [expr {double([[[ord::get_db_tech] findLayer $pin_layer_clock] getWidth]) / $dbu}]
  foreach {name row} [list clk $clock_row axi_clk [expr {$clock_row - 2 * $row_height}]] {
    place_pin -pin_name $name -layer $pin_layer_clock -location [list [expr {$pin_length / 2}] [expr {$row + 4 * $track_y_pitch}]] \
      -pin_size [list $pin_length $clock_width] -force_to_die_boundary
  }
  spread_pins {rst_n} west [expr {$channel_middle + 5}] [expr {$channel_middle + 15}] $pin_layer_west
  set axi_pins {}
  foreach port [get_ports s_axi_*] {
    lappend axi_pins [get_full_name $port]
  }
  set axi_pins [lsort -dictionary $axi_pins]
  switch $macro_arrangement {
    east {
      set axi_low [expr {$row_2 - $macro_halo}]
    }
    split {
      set axi_low [expr {$row_4 + $sram_height + $macro_halo}]
    }
    strip {
      # beside the registers' strip, north of the middle rows
      set axi_low [expr {$row_3 + $sram_height / 2}]
    }
  }
  spread_pins $axi_pins west $axi_low [expr {$my + $core_height}] $pin_layer_west
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "floorplan: pins without a place: $unplaced"
}

# outline
if {$layout eq "wide"} {
  puts [format "floorplan: cells %.0f um2 (%d flops as %s at %.2f um2, logic %.0f um2), macros %.0f um2" \
    $cell_area $flop_count $scan_flop_master $scan_area $logic_area $macro_area]
  puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, %.4f mm2, utilization %.2f%%" \
    $die_width $die_height $core_width $core_height [expr {$core_area / 1e6}] [expr {100 * ($cell_area + $macro_area) / $core_area}]]
  puts [format "floorplan: south band %.2f um, channel %.2f um, north band %.2f um" $south_band $channel $north_band]
  puts [format "floorplan: macro span %.2f um, gaps %.2f %.2f %.2f um" \
    [expr {[lindex $placed_x 3] + $sram_width - [lindex $placed_x 0]}] {*}$gaps]
  foreach inst [lsort -command {apply {{a b} {expr {[bank_of $a] - [bank_of $b]}}}} $macros] {
    set box [$inst getBBox]
    puts [format "floorplan: bank %d %s at %.2f %.2f %s" [bank_of $inst] [$inst getName] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
  }
  if {$south_band < $band_least || $north_band < $band_least} {
    puts "floorplan: warning, a band is under $band_least um at $start_utilization utilization"
  }
} elseif {$layout eq "1024x64"} {
  puts [format "floorplan: cells %.0f um2 (%d flops as %s at %.2f um2, logic %.0f um2), macros %.0f um2" \
    $cell_area $flop_count $scan_flop_master $scan_area $logic_area $macro_area]
  puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, %.4f mm2, utilization %.2f%%" \
    $die_width $die_height $core_width $core_height [expr {$core_area / 1e6}] [expr {100 * ($cell_area + $macro_area) / $core_area}]]
  if {$macro_arrangement eq "row"} {
    puts [format "floorplan: row arrangement, south band %.2f um, north band %.2f um, gaps %s um" \
      $south_band $north_band [join [lmap gap $gaps {format %.2f $gap}]]]
  } else {
    puts [format "floorplan: ends arrangement, south band %.2f um, channel %.2f um, north band %.2f um, columns at %.2f and %.2f um" \
      $south_band $channel $north_band {*}$placed_x]
  }
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
  }
  puts [format "floorplan: rows %.4f mm2, cells at the start fill %.2f%% of them" [expr {$row_area / 1e6}] [expr {100 * $cell_area / $row_area}]]
  foreach inst [lsort -command {apply {{a b} {expr {[bank_of $a] - [bank_of $b]}}}} $macros] {
    set box [$inst getBBox]
    puts [format "floorplan: bank %d %s at %.2f %.2f %s" [bank_of $inst] [$inst getName] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
  }
} else {
  puts [format "floorplan: cells %.0f um2 (%d flops as %s at %.2f um2, logic %.0f um2), macros %.0f um2" \
    $cell_area $flop_count $scan_flop_master $scan_area $logic_area $macro_area]
  puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, %.4f mm2, utilization %.2f%%" \
    $die_width $die_height $core_width $core_height [expr {$core_area / 1e6}] [expr {100 * ($cell_area + $macro_area) / $core_area}]]
  puts [format "floorplan: %s arrangement, south band %.2f um, lower channel %.2f um, middle %.2f um, upper channel %.2f um, north band %.2f um" \
    $macro_arrangement $south_band $lower_channel $middle_gap $upper_channel $north_band]
  puts [format "floorplan: columns at %.2f and %.2f um, gap %.2f um" {*}$placed_x [lindex $gaps 0]]
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
  }
  puts [format "floorplan: rows %.4f mm2, cells at the start fill %.2f%% of them" [expr {$row_area / 1e6}] [expr {100 * $cell_area / $row_area}]]
  foreach inst [lsort -command {apply {{a b} {expr {[bank_of $a] - [bank_of $b]}}}} $macros] {
    set box [$inst getBBox]
    puts [format "floorplan: bank %d %s at %.2f %.2f %s" [bank_of $inst] [$inst getName] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
  }
}

write_db $flow_dir/1_floorplan.odb
write_def $flow_dir/1_floorplan.def
