source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
set start $flow_dir/7_cts.odb
if {[info exists ::env(SPARES_FROM)]} {
  set start $::env(SPARES_FROM)
}
read_db $start

set reports $flow_dir/reports
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the start as it was, for the comparison that make check-spares runs
write_def $flow_dir/7_spares_start.def

# spare mix
# The flop is held in reset with its scan enable and scan data low, so it reads 0, draws no clock power, sits on
# no chain and takes D once a change clocks it. Its clock and D go high, as do the NAND2 inputs and the MUX2
# data inputs, and the other inputs low. The low tie then drives 8 pins and the high tie 6, within the kit's
# fanout limit of 8, and every group has both constants at hand.
set spare_share 0.005
set spare_mix {
  inv   sg13g2_inv_2     {A lo}
  buf   sg13g2_buf_4     {A lo}
  nand2 sg13g2_nand2_2   {A hi B hi}
  nor2  sg13g2_nor2_2    {A lo B lo}
  mux2  sg13g2_mux2_1    {A0 hi A1 hi S lo}
  flop  sg13g2_sdfrbpq_1 {CLK hi D hi SCD lo SCE lo RESET_B lo}
}
# the flops come on top of the gates' share, so the groups keep their pitch
set share_kinds {inv buf nand2 nor2 mux2}
set tie_cells {lo {sg13g2_tielo L_LO} hi {sg13g2_tiehi L_HI}}
set tie_fanout 8

proc micron {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc master_area {master} {
  expr {[micron [$master getWidth]] * [micron [$master getHeight]]}
}

set group_area 0.0
set group_masters {}
foreach {kind cell pins} $spare_mix {
  if {$kind in $share_kinds} {
    lappend group_masters $cell
  }
}
foreach {level tie} $tie_cells {
  lappend group_masters [lindex $tie 0]
}
foreach {kind cell pins} $spare_mix {
  if {[[ord::get_db] findMaster $cell] eq "NULL"} {
    error "spares: no master $cell in the cell library"
  }
}
foreach cell $group_masters {
  set group_area [expr {$group_area + [master_area [[ord::get_db] findMaster $cell]]}]
}

foreach {level tie} $tie_cells {
  set loads 0
  foreach {kind cell pins} $spare_mix {
    incr loads [llength [lsearch -all -exact [dict values $pins] $level]]
  }
  if {$loads > $tie_fanout} {
    error "spares: the $level tie of a group drives $loads pins, over the fanout limit of $tie_fanout"
  }
}

# standard-cell area of the start, macros aside
set cell_area 0.0
set cell_count 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  incr cell_count
}
if {[llength $macros] != $sram_banks} {
  error "spares: [llength $macros] macros in $start, the floorplan has $sram_banks"
}

# bands between the macro rows, inset by the macro halo
set core [$block getCoreArea]
set low_row {}
set high_row {}
foreach macro $macros {
  lappend low_row [[$macro getBBox] yMin]
  lappend high_row [[$macro getBBox] yMax]
}
set row_bottoms [lsort -integer -unique $low_row]
set row_tops [lsort -integer -unique $high_row]
set halo [expr {round($macro_halo * $dbu)}]
if {$layout eq "wide"} {
  if {[llength $row_bottoms] != 2 || [llength $row_tops] != 2} {
    error "spares: the macros do not form two rows"
  }
  set bands [dict create \
    south   [list [$core yMin] [expr {[lindex $row_bottoms 0] - $halo}]] \
    channel [list [expr {[lindex $row_tops 0] + $halo}] [expr {[lindex $row_bottoms 1] - $halo}]] \
    north   [list [expr {[lindex $row_tops 1] + $halo}] [$core yMax]]]

  set groups_per_band [expr {max(1, round($spare_share * $cell_area / (3 * $group_area)))}]
  set pitch [expr {([$core xMax] - [$core xMin]) / double($groups_per_band)}]
  puts "spares: [format %.0f $cell_area] um2 in $cell_count cells, $groups_per_band groups a band at [format %.1f [micron $pitch]] um"
  set spans {}
  foreach band [dict keys $bands] {
    dict set spans $band [list [$core xMin] [$core xMax] $groups_per_band]
  }
} elseif {$layout eq "1024x64"} {
  # One macro row leaves full-width bands south and north of it, and the registers' strip holds the middle.
  # The groups follow the load: each band takes its share of the cell area, and its groups stand where
  # equal shares of its cells lie along it.
  if {[llength $row_bottoms] != 1 || [llength $row_tops] != 1} {
    error "spares: the macros do not form one row"
  }
  set strip_x1 [expr {[tcl::mathfunc::min {*}[lmap macro $macros {[$macro getBBox] xMin}]] - $halo}]
  set bands [dict create \
    south  [list [$core yMin] [expr {[lindex $row_bottoms 0] - $halo}]] \
    middle [list [expr {[lindex $row_bottoms 0] - $halo}] [expr {[lindex $row_tops 0] + $halo}]] \
    north  [list [expr {[lindex $row_tops 0] + $halo}] [$core yMax]]]
  set loads [dict create south {} middle {} north {}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict for {band limits} $bands {
      if {$y >= [lindex $limits 0] && $y < [lindex $limits 1] && ($band ne "middle" || $x < $strip_x1)} {
        dict lappend loads $band [list $x [master_area $master]]
        break
      }
    }
  }
  set groups [expr {max(1, round($spare_share * $cell_area / $group_area))}]
  set spans {}
  set positions {}
  dict for {band cells} $loads {
    set band_area [tcl::mathop::+ 0.0 {*}[lmap cell $cells {lindex $cell 1}]]
    set count [expr {max(1, round($groups * $band_area / $cell_area))}]
    set xs {}
    set sum 0.0
    set index 0
    foreach cell [lsort -integer -index 0 $cells] {
      lassign $cell x area
      set sum [expr {$sum + $area}]
      while {$index < $count && $sum >= ($index + 0.5) * $band_area / $count} {
        lappend xs $x
        incr index
      }
    }
    dict set positions $band $xs
    dict set spans $band [list [lindex $xs 0] [lindex $xs end] $count]
    puts [format "spares: %s band %.0f um2, %d groups" $band $band_area $count]
  }
  puts "spares: [format %.0f $cell_area] um2 in $cell_count cells, [tcl::mathop::+ {*}[lmap item [dict values $spans] {lindex $item 2}]] groups by load"
} else {
  # Four rows of macros leave full-width bands south and north and a channel round each pair of rows, and
  # the logic region between the macro columns holds the middle. The groups keep one pitch over all of them.
  if {[llength $row_bottoms] != 4 || [llength $row_tops] != 4} {
    error "spares: the macros do not form four rows"
  }
  set columns [lsort -integer -unique [lmap macro $macros {[$macro getBBox] xMin}]]
  set logic_x0 [expr {[tcl::mathfunc::min {*}[lmap macro $macros {[$macro getBBox] xMax}]] + $halo}]
  set logic_x1 [expr {[lindex $columns end] - $halo}]
  set bands [dict create \
    south  [list [$core yMin] [expr {[lindex $row_bottoms 0] - $halo}]] \
    lower  [list [expr {[lindex $row_tops 0] + $halo}] [expr {[lindex $row_bottoms 1] - $halo}]] \
    middle [list [lindex $row_bottoms 1] [lindex $row_tops 2]] \
    upper  [list [expr {[lindex $row_tops 2] + $halo}] [expr {[lindex $row_bottoms 3] - $halo}]] \
    north  [list [expr {[lindex $row_tops 3] + $halo}] [$core yMax]]]
  set widths [dict create south [$core dx] lower [$core dx] middle [expr {$logic_x1 - $logic_x0}] upper [$core dx] north [$core dx]]
  set groups [expr {max(1, round($spare_share * $cell_area / $group_area))}]
  set pitch [expr {[tcl::mathop::+ {*}[dict values $widths]] / double($groups)}]
  set spans {}
  dict for {band width} $widths {
    set count [expr {max(1, round($width / $pitch))}]
    set x0 [expr {$band eq "middle" ? $logic_x0 : [$core xMin]}]
    dict set spans $band [list $x0 [expr {$x0 + $width}] $count]
  }
  puts "spares: [format %.0f $cell_area] um2 in $cell_count cells, [tcl::mathop::+ {*}[lmap item [dict values $spans] {lindex $item 2}]] groups at about [format %.1f [micron $pitch]] um"
}

# every cell of the start held while the spares are legalized
set held {}
foreach inst [$block getInsts] {
  dict set held [$inst getName] [list $inst [$inst getPlacementStatus] {*}[$inst getLocation] [$inst getOrient]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# spare groups
# Each group starts as one strip at the middle of its band, and legalization takes every cell to the
# nearest free site.
set spares {}
set aims {}
dict for {band limits} $bands {
  set y [expr {([lindex $limits 0] + [lindex $limits 1]) / 2}]
  lassign [dict get $spans $band] span_x0 span_x1 count
  set band_pitch [expr {($span_x1 - $span_x0) / double($count)}]
  for {set index 0} {$index < $count} {incr index} {
    if {[info exists positions]} {
      set x [lindex [dict get $positions $band] $index]
    } else {
      set x [expr {round($span_x0 + ($index + 0.5) * $band_pitch)}]
    }
    set prefix spare_${band}_$index
    set group {}
    set ties {}
    foreach {level tie} $tie_cells {
      lassign $tie cell pin
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${prefix}_tie$level]
      set net [odb::dbNet_create $block ${prefix}_$level]
      [$inst findITerm $pin] connect $net
      dict set ties $level $net
      lappend group $inst
    }
    foreach {kind cell pins} $spare_mix {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${prefix}_$kind]
      foreach {pin level} $pins {
        [$inst findITerm $pin] connect [dict get $ties $level]
      }
      lappend group $inst
    }
    foreach inst $group {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set aims [$inst getName] [list $band $x $y]
      set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
    # A dont_touch net takes no new pins, so the ties are held only once the group is connected.
    foreach net [dict values $ties] {
      $net setDoNotTouch 1
    }
    lappend spares {*}$group
  }
}

detailed_placement

foreach item [dict values $held] {
  lassign $item inst status x y orient
  if {[$inst getPlacementStatus] eq "LOCKED" && $status eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
# spares held from repair
foreach inst $spares {
  $inst setDoNotTouch 1
}
global_connect
check_placement -verbose

# no cell of the start may have moved
set moved {}
dict for {name item} $held {
  lassign $item inst status x y orient
  if {[list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] ne [list $x $y $orient $status]} {
    lappend moved $name
  }
}
if {[llength $moved]} {
  error "spares: legalization moved [llength $moved] cells of the start, such as [lindex $moved 0]"
}

# spare report
proc tally {name key area} {
  upvar $name table
  set entry {0 0.0}
  if {[dict exists $table $key]} {
    set entry [dict get $table $key]
  }
  dict set table $key [list [expr {[lindex $entry 0] + 1}] [expr {[lindex $entry 1] + $area}]]
}

set spare_area 0.0
set flop_area 0.0
set by_master {}
set by_band {}
set worst 0
set strays {}
foreach inst $spares {
  set master [$inst getMaster]
  set area [master_area $master]
  set spare_area [expr {$spare_area + $area}]
  if {[string match *_flop [$inst getName]]} {
    set flop_area [expr {$flop_area + $area}]
  }
  lassign [dict get $aims [$inst getName]] band x y
  tally by_master [$master getName] $area
  tally by_band $band $area
  lassign [$inst getLocation] placed_x placed_y
  set worst [expr {max($worst, abs($placed_x - $x) + abs($placed_y - $y))}]
  lassign [dict get $bands $band] bottom top
  # a channel has no macro edge in the logic region, where its spares may settle a little beyond it
  if {$layout eq "compact" && $band in {lower upper} && $placed_x >= $logic_x0 && $placed_x <= $logic_x1} {
    set reach [expr {round($channel_spare_reach * $dbu)}]
    set bottom [expr {$bottom - $reach}]
    set top [expr {$top + $reach}]
  }
  if {$placed_y < $bottom || $placed_y + [$master getHeight] > $top} {
    lappend strays "[$inst getName] at [micron $placed_x] [micron $placed_y]"
  }
}
if {[llength $strays]} {
  error "spares: [llength $strays] spares left their band, such as [lindex $strays 0]"
}

set core_area [expr {[micron [$core dx]] * [micron [$core dy]]}]
set macro_area 0.0
foreach macro $macros {
  set macro_area [expr {$macro_area + [master_area [$macro getMaster]]}]
}
set used [expr {$cell_area + $spare_area + $macro_area}]

set out [open $reports/7_spares.rpt w]
puts $out [format "%-16s %6s %10s" cell count area_um2]
dict for {name entry} $by_master {
  puts $out [format "%-16s %6d %10.2f" $name {*}$entry]
}
puts $out ""
puts $out [format "%-16s %6s %6s %10s %10s" band groups cells area_um2 pitch_um]
dict for {band entry} $by_band {
  lassign [dict get $spans $band] span_x0 span_x1 count
  puts $out [format "%-16s %6d %6d %10.2f %10.1f" $band $count {*}$entry [micron [expr {($span_x1 - $span_x0) / double($count)}]]]
}
puts $out ""
set summary [list \
  "spare cells" [llength $spares] \
  "spare area, um2" [format %.2f $spare_area] \
  "standard cells, spares aside" $cell_count \
  "their area, um2" [format %.2f $cell_area] \
  "spare share of that area" [format %.3f%% [expr {100 * $spare_area / $cell_area}]] \
  "gate share, flops aside" [format %.3f%% [expr {100 * ($spare_area - $flop_area) / $cell_area}]] \
  "macro area, um2" [format %.2f $macro_area] \
  "core area, um2" [format %.2f $core_area] \
  "utilization with spares" [format %.2f%% [expr {100 * $used / $core_area}]] \
  "utilization, spares aside" [format %.2f%% [expr {100 * ($used - $spare_area) / $core_area}]] \
  "largest spare displacement, um" [format %.2f [micron $worst]]]
foreach {label value} $summary {
  puts $out [format "%-32s %s" $label $value]
}
close $out

report_design_area

write_db $flow_dir/7_spares.odb
write_def $flow_dir/7_spares.def
write_verilog $flow_dir/7_spares.v
