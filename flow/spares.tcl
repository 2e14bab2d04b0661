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

# standard-cell area of the start, macros aside, and its registers
set cell_area 0.0
set cell_count 0
set macros {}
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  incr cell_count
  if {[string match $flop_pattern [$master getName]]} {
    set box [$inst getBBox]
    lappend registers [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
if {[llength $macros] != $sram_banks} {
  error "spares: [llength $macros] macros in $start, the floorplan has $sram_banks"
}
if {![llength $registers]} {
  error "spares: no register of $flop_pattern in $start"
}

# bands between the macro rows, inset by the macro halo, each as x0 y0 x1 y1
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
set west [$core xMin]
set east [$core xMax]
if {$layout eq "wide"} {
  if {[llength $row_bottoms] != 2 || [llength $row_tops] != 2} {
    error "spares: the macros do not form two rows"
  }
  set channel_x0 [expr {[tcl::mathfunc::min {*}[lmap macro $macros {[$macro getBBox] xMin}]] - $halo}]
  set channel_x1 [expr {[tcl::mathfunc::max {*}[lmap macro $macros {[$macro getBBox] xMax}]] + $halo}]
  set bands [dict create \
    south   [list $west [$core yMin] $east [expr {[lindex $row_bottoms 0] - $halo}]] \
    channel [list $west [expr {[lindex $row_tops 0] + $halo}] $east [expr {[lindex $row_bottoms 1] - $halo}]] \
    north   [list $west [expr {[lindex $row_tops 1] + $halo}] $east [$core yMax]]]
} elseif {$layout eq "1024x64"} {
  # one macro row between full-width bands, and the registers' strip beside it as the middle band
  if {[llength $row_bottoms] != 1 || [llength $row_tops] != 1} {
    error "spares: the macros do not form one row"
  }
  set strip_x1 [expr {[tcl::mathfunc::min {*}[lmap macro $macros {[$macro getBBox] xMin}]] - $halo}]
  set bands [dict create \
    south  [list $west [$core yMin] $east [expr {[lindex $row_bottoms 0] - $halo}]] \
    middle [list $west [expr {[lindex $row_bottoms 0] - $halo}] $strip_x1 [expr {[lindex $row_tops 0] + $halo}]] \
    north  [list $west [expr {[lindex $row_tops 0] + $halo}] $east [$core yMax]]]
} else {
  # Four rows of macros leave full-width bands south and north and a channel round each pair of rows. The
  # middle band is the logic region between the macro columns, at the height of the two middle rows.
  if {[llength $row_bottoms] != 4 || [llength $row_tops] != 4} {
    error "spares: the macros do not form four rows"
  }
  set columns [lsort -integer -unique [lmap macro $macros {[$macro getBBox] xMin}]]
  set logic_x0 [expr {[tcl::mathfunc::min {*}[lmap macro $macros {[$macro getBBox] xMax}]] + $halo}]
  set logic_x1 [expr {[lindex $columns end] - $halo}]
  set strip_x1 [expr {[lindex $columns 0] - $halo}]
  set bands [dict create \
    south  [list $west [$core yMin] $east [expr {[lindex $row_bottoms 0] - $halo}]] \
    lower  [list $west [expr {[lindex $row_tops 0] + $halo}] $east [expr {[lindex $row_bottoms 1] - $halo}]] \
    middle [list $logic_x0 [lindex $row_bottoms 1] $logic_x1 [lindex $row_tops 2]] \
    upper  [list $west [expr {[lindex $row_tops 2] + $halo}] $east [expr {[lindex $row_bottoms 3] - $halo}]] \
    north  [list $west [expr {[lindex $row_tops 3] + $halo}] $east [$core yMax]]]
}

# a group's strip, centred on its aim within the band, and the centre of its flop
set strip_width 0
foreach {level tie} $tie_cells {
  incr strip_width [[[ord::get_db] findMaster [lindex $tie 0]] getWidth]
}
foreach {kind cell pins} $spare_mix {
  set master [[ord::get_db] findMaster $cell]
  if {$kind eq "flop"} {
    set flop_offset [expr {$strip_width + [$master getWidth] / 2}]
    set row_height [$master getHeight]
  }
  incr strip_width [$master getWidth]
}

proc strip_start {band x} {
  lassign [dict get $::bands $band] x0 y0 x1 y1
  expr {max($x0, min($x1 - $::strip_width, $x - $::strip_width / 2))}
}

proc flop_point {band x} {
  lassign [dict get $::bands $band] x0 y0 x1 y1
  list [expr {[strip_start $band $x] + $::flop_offset}] [expr {($y0 + $y1) / 2 + $::row_height / 2}]
}

# groups by load
# Each band takes its share of the registers, and its groups stand where equal shares of them lie along it.
# A register outside every band counts to the band whose middle line lies nearest within its x.
set loads [dict create]
set homes {}
foreach register $registers {
  lassign $register name x y
  set home {}
  dict for {band box} $bands {
    lassign $box x0 y0 x1 y1
    if {$x < $x0 || $x > $x1} {
      continue
    }
    set gap [expr {$y >= $y0 && $y < $y1 ? 0 : abs($y - ($y0 + $y1) / 2)}]
    if {$home eq "" || $gap < [lindex $home 1]} {
      set home [list $band $gap]
    }
  }
  lappend homes [lindex $home 0]
  dict lappend loads [lindex $home 0] $x
}
set groups [expr {max(1, round($spare_share * $cell_area / $group_area))}]
set aims [dict create]
dict for {band box} $bands {
  set xs {}
  if {[dict exists $loads $band]} {
    set xs [lsort -integer [dict get $loads $band]]
  }
  set count [expr {max(1, round($groups * [llength $xs] / double([llength $registers])))}]
  puts [format "spares: %s band %d registers, %d groups" $band [llength $xs] $count]
  # a band without registers keeps one group at its middle
  if {![llength $xs]} {
    set xs [list [expr {([lindex $box 0] + [lindex $box 2]) / 2}]]
  }
  for {set index 0} {$index < $count} {incr index} {
    dict lappend aims $band [lindex $xs [expr {int(($index + 0.5) * [llength $xs] / $count)}]]
  }
}

# groups by reach
# A change routes its wires along the axes, so reach is taken in x plus y between centres. Each group added
# stands in the band of a register left out, at the x of one that takes in the most of them. Legalization
# moves a few spares by up to 50 um and most by far less, so the groups are planned 25 um inside the reach,
# and the stage stops if the legalized flops still leave a register beyond it.
set reach [expr {round($spare_flop_reach * $dbu)}]
set plan [expr {$reach - round(25.0 * $dbu)}]
set points {}
dict for {band xs} $aims {
  foreach x $xs {
    lappend points [flop_point $band $x]
  }
}
set outside {}
foreach register $registers home $homes {
  lassign $register name x y
  if {[tcl::mathfunc::min {*}[lmap point $points {expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}}]] > $plan} {
    lappend outside [list $name $x $y $home]
  }
}
set added [dict create]
while {[llength $outside]} {
  set best {}
  foreach candidate $outside {
    lassign $candidate name x y band
    lassign [flop_point $band $x] point_x point_y
    set left [lmap register $outside {
      lassign $register name x y
      expr {abs($x - $point_x) + abs($y - $point_y) <= $plan ? [continue] : $register}
    }]
    if {$best eq "" || [llength $left] < [llength [lindex $best 2]]} {
      set best [list $band [lindex $candidate 1] $left]
    }
  }
  lassign $best band x left
  if {[llength $left] == [llength $outside]} {
    error "spares: no group of the $band band reaches [lindex $outside 0 0] within $spare_flop_reach um"
  }
  dict lappend aims $band $x
  dict incr added $band
  set outside $left
}
set reach_groups [tcl::mathop::+ 0 {*}[dict values $added]]
puts "spares: [format %.0f $cell_area] um2 in $cell_count cells, $groups groups by load and $reach_groups for a reach\
  of $spare_flop_reach um"

# every cell of the start held while the spares are legalized
set held {}
foreach inst [$block getInsts] {
  dict set held [$inst getName] [list $inst [$inst getPlacementStatus] {*}[$inst getLocation] [$inst getOrient]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# spare groups
# Each group starts as one strip at the middle of its band, counted from the west, and legalization takes
# every cell to the nearest free site.
set spares {}
set flops {}
set targets {}
dict for {band xs} $aims {
  lassign [dict get $bands $band] x0 y0 x1 y1
  set y [expr {($y0 + $y1) / 2}]
  set index 0
  foreach aim [lsort -integer $xs] {
    set x [strip_start $band $aim]
    set prefix spare_${band}_$index
    incr index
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
      if {$kind eq "flop"} {
        lappend flops $inst
      }
    }
    foreach inst $group {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set targets [$inst getName] [list $band $x $y]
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

# reach of the legalized flops
set points [lmap flop $flops {
  set box [$flop getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}]
set farthest {{} -1}
foreach register $registers {
  lassign $register name x y
  set gap [tcl::mathfunc::min {*}[lmap point $points {expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}}]]
  if {$gap > [lindex $farthest 1]} {
    set farthest [list $name $gap]
  }
}
lassign $farthest farthest_name farthest_gap
if {$farthest_gap > $reach} {
  error "spares: $farthest_name lies [format %.1f [micron $farthest_gap]] um from the nearest spare flop, beyond $spare_flop_reach um"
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
  lassign [dict get $targets [$inst getName]] band x y
  tally by_master [$master getName] $area
  tally by_band $band $area
  lassign [$inst getLocation] placed_x placed_y
  set worst [expr {max($worst, abs($placed_x - $x) + abs($placed_y - $y))}]
  lassign [dict get $bands $band] left bottom right top
  # a channel has no macro edge in the logic region, the registers' strip or beyond the macros' ends, so its
  # spares may settle beyond it there
  if {($layout eq "compact" && $band in {lower upper} && ($placed_x + [$master getWidth] <= $strip_x1
      || ($placed_x >= $logic_x0 && $placed_x <= $logic_x1)))
      || ($layout eq "wide" && $band eq "channel" && ($placed_x + [$master getWidth] <= $channel_x0
      || $placed_x >= $channel_x1))} {
    set margin [expr {round($channel_spare_reach * $dbu)}]
    set bottom [expr {$bottom - $margin}]
    set top [expr {$top + $margin}]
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
puts $out [format "%-16s %6s %6s %6s %6s %10s %10s" band groups load reach cells area_um2 pitch_um]
dict for {band entry} $by_band {
  set count [llength [dict get $aims $band]]
  set extra [expr {[dict exists $added $band] ? [dict get $added $band] : 0}]
  lassign [dict get $bands $band] x0 y0 x1 y1
  puts $out [format "%-16s %6d %6d %6d %6d %10.2f %10.1f" $band $count [expr {$count - $extra}] $extra {*}$entry \
    [micron [expr {($x1 - $x0) / double($count)}]]]
}
puts $out ""
set summary [list \
  "spare groups" [llength $flops] \
  "groups by load" [expr {[llength $flops] - $reach_groups}] \
  "groups for reach" $reach_groups \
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
  "largest spare displacement, um" [format %.2f [micron $worst]] \
  "registers" [llength $registers] \
  "farthest from a spare flop, um" "[format %.2f [micron $farthest_gap]] ($farthest_name)" \
  "spare reach, um" $spare_flop_reach]
foreach {label value} $summary {
  puts $out [format "%-32s %s" $label $value]
}
close $out

report_design_area

write_db $flow_dir/7_spares.odb
write_def $flow_dir/7_spares.def
write_verilog $flow_dir/7_spares.v
