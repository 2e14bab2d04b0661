source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
set checkpoint 3_pdn.odb
source flow/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($macro_halo * $dbu)}]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]

# macro rows
set macros {}
set west [$core xMax]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  if {[$box yMin] > $middle} {
    set top_row [list [$box yMin] [$box yMax]]
  } else {
    set bottom_row [list [$box yMin] [$box yMax]]
  }
  set west [expr {min($west, [$box xMin] - $halo)}]
}

# The SRAM read leaves under a nanosecond from A_DOUT to the bank output register, so each
# register is put in front of its pin, in the first two rows past the keep-out, and held there
# while the rest is placed around it.
proc row_at {y x} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] > $x} {
      return $row
    }
  }
  return NULL
}

set held {}
foreach macro $macros {
  set box [$macro getBBox]
  if {[$macro getOrient] eq "R0"} {
    set first [expr {[$core yMin] + (([$box yMin] - $halo - [$core yMin]) / $row_height - 1) * $row_height}]
    set step [expr {-$row_height}]
  } else {
    set first [expr {[$core yMin] + (([$box yMax] + $halo - [$core yMin] + $row_height - 1) / $row_height) * $row_height}]
    set step $row_height
  }
  set loads {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[[$load getMTerm] getName] eq "D" && [string match $flop_pattern [[$inst getMaster] getName]]} {
        lappend loads [list [expr {([$pin xMin] + [$pin xMax]) / 2}] $inst]
      }
    }
  }
  set ends {0 0}
  foreach load [lsort -integer -index 0 $loads] {
    lassign $load x inst
    set width [[$inst getMaster] getWidth]
    set lane [expr {[lindex $ends 0] <= [lindex $ends 1] ? 0 : 1}]
    set left [expr {[$core xMin] + (($x - $width / 2 - [$core xMin]) / $site_width) * $site_width}]
    set left [expr {max($left, [lindex $ends $lane])}]
    set y [expr {$first + $lane * $step}]
    set row [row_at $y $left]
    if {$row eq "NULL"} {
      error "place: no row at [expr {double($left) / $dbu}] [expr {double($y) / $dbu}] for [$inst getName]"
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $left $y
    $inst setPlacementStatus FIRM
    lset ends $lane [expr {$left + $width}]
    lappend held $inst
  }
}
puts "place: [llength $held] bank output registers held at their pins"

# Each unit is guided to its band of the floorplan, which keeps a lane from being pulled apart
# between the configuration at the west end and the read path in the channel. Registers go by
# the unit in their names, other cells by their first connection to a register or a guided cell.
# Nets of more than guide_fanout pins, such as resets and enables, carry no unit.
if {$layout eq "wide"} {
  set bands [dict create \
    north [list $west [expr {[lindex $top_row 1] + $halo}] [$core xMax] [$core yMax]] \
    channel [list $west [expr {[lindex $bottom_row 1] + $halo}] [$core xMax] [expr {[lindex $top_row 0] - $halo}]] \
    south [list $west [$core yMin] [$core xMax] [expr {[lindex $bottom_row 0] - $halo}]] \
    west [list [$core xMin] [$core yMin] $west [$core yMax]]]
  foreach band [dict keys $bands] {
    dict set bands $band [list [dict get $bands $band]]
  }
} elseif {$layout eq "1024x64"} {
  set rows [lsort -unique -integer -index 0 [lmap macro $macros {list [[$macro getBBox] yMin] [[$macro getBBox] yMax]}]]
  set columns [lsort -unique -integer -index 0 [lmap macro $macros {list [[$macro getBBox] xMin] [[$macro getBBox] xMax]}]]
  if {$macro_arrangement eq "row"} {
    # the passes on either side of the row, the corner turn with the elevation pass at the macros' pins
    # cells of no unit need rows outside every guide, so a strip across the north band stays free
    lassign [lindex $rows 0] row_y0 row_y1
    set middle_x [expr {($west + [$core xMax]) / 2}]
    set free [expr {round($free_strip * $dbu / 2)}]
    set bands [dict create \
      north [list [list $west [expr {$row_y1 + $halo}] [expr {$middle_x - $free}] [$core yMax]] \
        [list [expr {$middle_x + $free}] [expr {$row_y1 + $halo}] [$core xMax] [$core yMax]]] \
      south [list [list $west [$core yMin] [$core xMax] [expr {$row_y0 - $halo}]]] \
      west [list [list [$core xMin] [$core yMin] $west [$core yMax]]]]
  } else {
    # the passes between the columns, the corner turn along the channel from end to end
    set logic_x0 [expr {[lindex $columns 0 1] + $halo}]
    set logic_x1 [expr {[lindex $columns 1 0] - $halo}]
    set channel_y0 [expr {[lindex $rows 0 1] + $halo}]
    set channel_y1 [expr {[lindex $rows 1 0] - $halo}]
    # cells of no unit need rows outside every guide, so the channel's middle stays free
    set middle_x [expr {($logic_x0 + $logic_x1) / 2}]
    set free [expr {round($free_strip * $dbu / 2)}]
    set bands [dict create \
      north [list [list $logic_x0 $channel_y1 $logic_x1 [$core yMax]]] \
      channel [list [list $west $channel_y0 [expr {$middle_x - $free}] $channel_y1] \
        [list [expr {$middle_x + $free}] $channel_y0 [$core xMax] $channel_y1]] \
      south [list [list $logic_x0 [$core yMin] $logic_x1 $channel_y0]] \
      west [list [list [$core xMin] [$core yMin] $west [$core yMax]]]]
    foreach column $columns {
      lassign $column column_x0 column_x1
      dict lappend bands north [list [expr {$column_x0 - $halo}] [expr {[lindex $rows 1 1] + $halo}] [expr {$column_x1 + $halo}] [$core yMax]]
      dict lappend bands south [list [expr {$column_x0 - $halo}] [$core yMin] [expr {$column_x1 + $halo}] [expr {[lindex $rows 0 0] - $halo}]]
    }
  }
} else {
  # Each pass takes the logic region's half on its pins' side and the band beyond the macros. The
  # registers take a strip along the logic region's west edge, and the corner turn both channels.
  set rows {}
  set columns {}
  foreach macro $macros {
    set box [$macro getBBox]
    lappend rows [list [$box yMin] [$box yMax]]
    lappend columns [list [$box xMin] [$box xMax]]
  }
  set rows [lsort -unique -integer -index 0 $rows]
  set columns [lsort -unique -integer -index 0 $columns]
  set macros_x0 [expr {[lindex $columns 0 0] - $halo}]
  set strip [expr {round($west_strip * $dbu)}]
  if {$macro_arrangement eq "east"} {
    set logic [list [$core xMin] [expr {[lindex $columns 0 0] - $halo}]]
    set outer [list [list $macros_x0 [$core xMax]]]
  } else {
    set logic [list [expr {[lindex $columns 0 1] + $halo}] [expr {[lindex $columns 1 0] - $halo}]]
    set outer [list [list [$core xMin] [expr {[lindex $columns 0 1] + $halo}]] [list [expr {[lindex $columns 1 0] - $halo}] [$core xMax]]]
  }
  lassign $logic logic_x0 logic_x1
  # with the strip arrangement the registers' strip lies between the core's west edge and the west column
  if {$macro_arrangement eq "strip"} {
    set register_x0 [$core xMin]
    set register_x1 [expr {[lindex $columns 0 0] - $halo}]
    set inner $logic_x0
    set outer [list [list $register_x1 [expr {[lindex $columns 0 1] + $halo}]] [list [expr {[lindex $columns 1 0] - $halo}] [$core xMax]]]
  } else {
    set register_x0 $logic_x0
    set register_x1 [expr {$logic_x0 + $strip}]
    set inner $register_x1
  }
  # cells of no unit need rows outside every guide, so a strip across the middle of the logic region
  # stays free
  set middle_y [expr {([lindex $rows 1 1] + [lindex $rows 2 0]) / 2}]
  set free [expr {round($free_strip * $dbu / 2)}]
  # The channels run on across the logic region, so that the corner turn's read path spreads along them
  # rather than piling up at their mouths.
  set lower [list [expr {[lindex $rows 0 1] + $halo}] [expr {[lindex $rows 1 0] - $halo}]]
  set upper [list [expr {[lindex $rows 2 1] + $halo}] [expr {[lindex $rows 3 0] - $halo}]]
  set bands [dict create \
    north [list [list $inner [expr {$middle_y + $free}] $logic_x1 [lindex $upper 0]] \
      [list $inner [lindex $upper 1] $logic_x1 [$core yMax]]] \
    channel [list [list $inner [lindex $lower 0] $logic_x1 [lindex $lower 1]] \
      [list $inner [lindex $upper 0] $logic_x1 [lindex $upper 1]]] \
    south [list [list $inner [$core yMin] $logic_x1 [lindex $lower 0]] \
      [list $inner [lindex $lower 1] $logic_x1 [expr {$middle_y - $free}]]] \
    west [list [list $register_x0 [$core yMin] $register_x1 [$core yMax]]]]
  foreach span $outer {
    lassign $span outer_x0 outer_x1
    dict lappend bands north [list $outer_x0 [expr {[lindex $rows 3 1] + $halo}] $outer_x1 [$core yMax]]
    dict lappend bands channel [list $outer_x0 [expr {[lindex $rows 0 1] + $halo}] $outer_x1 [expr {[lindex $rows 1 0] - $halo}]] \
      [list $outer_x0 [expr {[lindex $rows 2 1] + $halo}] $outer_x1 [expr {[lindex $rows 3 0] - $halo}]]
    dict lappend bands south [list $outer_x0 [$core yMin] $outer_x1 [expr {[lindex $rows 0 0] - $halo}]]
  }
}

# A unit inside another, such as the memory self-test in the corner turn, may have a band of its own. Its
# cells claim their neighbours after the other units' and before those of the unit around it, so the
# logic it shares with the corner turn's read path goes with it, and the logic it shares with a pass stays
# with the pass.
set parents {}
foreach key [dict keys $unit_bands] {
  if {[string first . $key] > 0} {
    lappend parents [lindex [split $key .] 0]
  }
}
set first {}
set inner_seeds {}
set last {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set path [split [$inst getName] .]
  set unit [lindex $path 0]
  set inner [join [lrange $path 0 1] .]
  if {[dict exists $unit_bands $inner]} {
    set band_of($inst) [dict get $unit_bands $inner]
    lappend inner_seeds $inst
  } elseif {[dict exists $unit_bands $unit]} {
    set band_of($inst) [dict get $unit_bands $unit]
    if {$unit in $parents} {
      lappend last $inst
    } else {
      lappend first $inst
    }
  }
}
set queue [concat $first $inner_seeds $last]
for {set index 0} {$index < [llength $queue]} {incr index} {
  set inst [lindex $queue $index]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getITermCount] > $guide_fanout} {
      continue
    }
    foreach other [$net getITerms] {
      set next [$other getInst]
      if {![info exists band_of($next)] && ![[$next getMaster] isBlock]} {
        set band_of($next) $band_of($inst)
        lappend queue $next
      }
    }
  }
}

# On the 4:1 layout the centre read register stands at the middle of the macro rows, so that each side's
# two columns of bank outputs run half the channel to it.
if {$layout eq "wide"} {
  set east_end [tcl::mathfunc::max {*}[lmap macro $macros {[$macro getBBox] xMax}]]
  set centre_x [expr {($west + $east_end) / 2}]
  set reach [expr {round($centre_reach * $dbu)}]
  dict set bands centre [list [list [expr {$centre_x - $reach}] [expr {[lindex $bottom_row 1] + $halo}] \
    [expr {$centre_x + $reach}] [expr {[lindex $top_row 0] - $halo}]]]
  set centre_count 0
  foreach inst [$block getInsts] {
    if {[string match $centre_cells [$inst getName]]} {
      set band_of($inst) centre
      incr centre_count
    }
  }
  puts "place: $centre_count cells of the centre read register at x [expr {$centre_x / $dbu}] um"
}

foreach band [dict keys $bands] {
  set region [odb::dbRegion_create $block $band]
  $region setRegionType INCLUSIVE
  foreach box [dict get $bands $band] {
    odb::dbBox_create $region {*}$box
  }
  set group($band) [odb::dbGroup_create $region $band]
}
foreach inst [array names band_of] {
  $group($band_of($inst)) addInst $inst
}
foreach band [dict keys $bands] {
  puts "place: [llength [$group($band) getInsts]] cells guided to the $band band"
}

global_placement -timing_driven -density $place_density -skip_io

# guides and held registers are released for repair and legalization
foreach band [dict keys $bands] {
  set region [$group($band) getRegion]
  odb::dbGroup_destroy $group($band)
  odb::dbRegion_destroy $region
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}

estimate_parasitics -placement
report_design_area

write_db $flow_dir/4_place.odb
write_def $flow_dir/4_place.def
write_verilog $flow_dir/4_place.v
