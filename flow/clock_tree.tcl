# The clock trees are built here rather than by the tree builder, so that every net from a root to the last
# buffer level is drawn on Metal4 and Metal5 by rule. Such a net is a Metal5 line along a row (or a Metal4
# line up a column) with a straight drop and a via stack onto each pin. The wires are held as special wires
# until detailed routing is done, so the router works round them, and are then written back as the nets'
# own routing. Lengths are in database units (nm).

set tree_width 400
set tree_half 200
# While held, a trunk wire is drawn 210 nm wider on each side, so that the router keeps the rule's
# 0.42 um from it. Planned shapes of other nets therefore keep twice that.
set tree_space 860
set grid_space 640
set lower_space 240
set tree_bin 20000
set tree_store {}
set tree_cells {}
set tree_plans {}
set last_conflict none
set line_pins {}

# shapes already on the layers, by layer and bin

proc store_add {layer x1 y1 x2 y2 owner} {
  global tree_store tree_bin
  for {set bx [expr {$x1 / $tree_bin}]} {$bx <= $x2 / $tree_bin} {incr bx} {
    for {set by [expr {$y1 / $tree_bin}]} {$by <= $y2 / $tree_bin} {incr by} {
      dict lappend tree_store $layer,$bx,$by [list $x1 $y1 $x2 $y2 $owner]
    }
  }
}

proc store_clear {layer x1 y1 x2 y2 owner} {
  global tree_store tree_bin tree_space lower_space
  set space [expr {$layer in {Metal4 Metal5} ? $tree_space : $lower_space}]
  for {set bx [expr {($x1 - $space) / $tree_bin}]} {$bx <= ($x2 + $space) / $tree_bin} {incr bx} {
    for {set by [expr {($y1 - $space) / $tree_bin}]} {$by <= ($y2 + $space) / $tree_bin} {incr by} {
      if {![dict exists $tree_store $layer,$bx,$by]} {
        continue
      }
      foreach shape [dict get $tree_store $layer,$bx,$by] {
        lassign $shape ox1 oy1 ox2 oy2 other
        set dx [expr {max(0, max($ox1 - $x2, $x1 - $ox2))}]
        set dy [expr {max(0, max($oy1 - $y2, $y1 - $oy2))}]
        set distance [expr {hypot($dx, $dy)}]
        set need [expr {$other in {VDD VSS macro} ? min($space, $::grid_space) : $space}]
        # shapes of one net may overlap, but not stand close apart
        if {$distance < $need && ($other ne $owner || $distance > 0)} {
          set ::last_conflict "$layer [list $x1 $y1 $x2 $y2] $owner against [list $shape]"
          return 0
        }
      }
    }
  }
  return 1
}

proc store_obstacles {} {
  set block [ord::get_db_block]
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$box getTechLayer] getName]]
        }
        foreach layer $layers {
          store_add $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      foreach layer {Metal2 Metal3 Metal4} {
        store_add $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] macro
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        store_add [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$bterm getNet] getName]
      }
    }
  }
}

# via stack from a Metal1 pin up to Metal4

proc stack_shapes {x y} {
  list \
    [list Metal2 [expr {$x - 100}] [expr {$y - 360}] [expr {$x + 100}] [expr {$y + 360}]] \
    [list Metal2 [expr {$x - 145}] [expr {$y - 145}] [expr {$x + 145}] [expr {$y + 145}]] \
    [list Metal3 [expr {$x - 190}] [expr {$y - 190}] [expr {$x + 190}] [expr {$y + 190}]] \
    [list Metal4 [expr {$x - 190}] [expr {$y - 190}] [expr {$x + 190}] [expr {$y + 190}]]
}

# a drop runs from the stack, without an end extension there, to the line it joins
proc drop_shape {x y line_y} {
  global tree_half
  if {$line_y > $y} {
    return [list Metal4 [expr {$x - $tree_half}] $y [expr {$x + $tree_half}] [expr {$line_y + $tree_half}]]
  }
  list Metal4 [expr {$x - $tree_half}] [expr {$line_y - $tree_half}] [expr {$x + $tree_half}] $y
}

proc shapes_clear {shapes owner} {
  foreach shape $shapes {
    if {![store_clear {*}$shape $owner]} {
      return 0
    }
  }
  return 1
}

proc shapes_add {shapes owner} {
  foreach shape $shapes {
    store_add {*}$shape $owner
  }
}

# pin rectangles as placed
proc pin_rects {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set box [$inst getBBox]
  set ox [$box xMin]
  set oy [$box yMin]
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  set rects {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      if {[[$geometry getTechLayer] getName] ne "Metal1"} {
        continue
      }
      set x1 [$geometry xMin]
      set y1 [$geometry yMin]
      set x2 [$geometry xMax]
      set y2 [$geometry yMax]
      if {$orient in {MX R180}} {
        lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
      }
      if {$orient in {MY R180}} {
        lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
      }
      lappend rects [list [expr {$ox + $x1}] [expr {$oy + $y1}] [expr {$ox + $x2}] [expr {$oy + $y2}]]
    }
  }
  return $rects
}

# The stack's first via has a Metal1 landing of 290 x 210 nm, which must lie inside one pin rectangle. A
# point on the routing grid is preferred. End high or low keeps the two inputs of the clock mux apart.
proc pin_stack {iterm {end middle}} {
  set best {}
  foreach rect [pin_rects $iterm] {
    lassign $rect x1 y1 x2 y2
    if {$x2 - $x1 < 290 || $y2 - $y1 < 210} {
      continue
    }
    set low [expr {$x1 + 145}]
    set high [expr {$x2 - 145}]
    set grid [expr {480 * int(ceil($low / 480.0))}]
    set score [expr {($x2 - $x1) * ($y2 - $y1)}]
    if {$grid <= $high} {
      set x $grid
      set score [expr {$score + 1e9}]
    } else {
      set x [expr {($x1 + $x2) / 2}]
    }
    switch $end {
      high {set y [expr {$y2 - 105}]}
      low {set y [expr {$y1 + 105}]}
      default {set y [expr {($y1 + $y2) / 2}]}
    }
    # on the 5 nm manufacturing grid, inside the rectangle
    set x [expr {5 * int(floor(($x + 2.5) / 5))}]
    set y [expr {min(max(5 * int(floor(($y + 2.5) / 5)), 5 * int(ceil(($y1 + 105) / 5.0))), 5 * int(floor(($y2 - 105) / 5.0)))}]
    if {![llength $best] || $score > [lindex $best 0]} {
      set best [list $score $x $y]
    }
  }
  if {![llength $best]} {
    error "clock tree: no room for a via stack on [$iterm getName /]"
  }
  lrange $best 1 2
}

# rows and cells

proc tree_rows {} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
  }
  lsort -integer -index 0 $rows
}

proc row_orient {x y width} {
  foreach row $::tree_row_list {
    lassign $row ry x1 x2 orient
    if {$ry == $y && $x >= $x1 && $x + $width <= $x2} {
      return $orient
    }
  }
  return ""
}

proc cell_free {x y width} {
  global tree_cells
  set pad 960
  foreach cell $tree_cells {
    lassign $cell cx1 cy cx2
    if {$cy == $y && $x < $cx2 + $pad && $x + $width > $cx1 - $pad} {
      return 0
    }
  }
  return 1
}

# cells that the legalizer must leave where they are
proc held_cells {} {
  global tree_cells
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] in {FIRM LOCKED}} {
      set box [$inst getBBox]
      lappend tree_cells [list [$box xMin] [$box yMin] [$box xMax]]
    }
  }
}

proc hold_cell {inst x y} {
  global tree_cells
  set orient [row_orient $x $y [[$inst getMaster] getWidth]]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  lappend tree_cells [list $x $y [expr {$x + [[$inst getMaster] getWidth]}]]
}

proc new_cell {name master} {
  set block [ord::get_db_block]
  odb::dbInst_create $block [[ord::get_db] findMaster $master] $name
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# rows of a band nearest a height, each tried with the given test
proc rows_near {y low high} {
  set rows {}
  foreach row $::tree_row_list {
    set ry [lindex $row 0]
    if {$ry >= $low && $ry + 3780 <= $high && $ry ni $rows} {
      lappend rows $ry
    }
  }
  lsort -command [list apply {{y a b} {expr {abs($a - $y) - abs($b - $y)}}} $y] -integer $rows
}

# Places a cell with one pin on a given column: the cell's other pins keep their offsets, so only the row is
# free. test is called with the instance in place and must accept the row.
proc place_on_column {inst pin x_pin y low high test} {
  set master [$inst getMaster]
  set offset [lindex [pin_stack_offset $master $pin] 0]
  set x [expr {$x_pin - $offset}]
  foreach ry [rows_near $y $low $high] {
    if {[row_orient $x $ry [$master getWidth]] eq "" || ![cell_free $x $ry [$master getWidth]]} {
      continue
    }
    $inst setOrient [row_orient $x $ry [$master getWidth]]
    $inst setLocation $x $ry
    if {[{*}$test $inst]} {
      hold_cell $inst $x $ry
      return 1
    }
  }
  error "clock tree: no row for [$inst getName] on column [expr {$x_pin / 1000.0}], last conflict $::last_conflict"
}

# a pin's stack offset in the unflipped cell, found on a scratch placement
proc pin_stack_offset {master pin} {
  global stack_offsets
  set key [$master getName]/$pin
  if {![info exists stack_offsets($key)]} {
    set inst [odb::dbInst_create [ord::get_db_block] $master probe_$pin]
    $inst setOrient R0
    $inst setLocation 0 0
    set stack_offsets($key) [pin_stack [$inst findITerm $pin]]
    odb::dbInst_destroy $inst
  }
  return $stack_offsets($key)
}

# groups of at most size points (x y item ...), split across the longer side
proc split_groups {points size {span 0}} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[llength $points] ? [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] : 0}]
  if {[llength $points] <= $size && ($span == 0 || $width <= $span || [llength $points] == 1)} {
    return [list $points]
  }
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set points [lsort -integer -index $index $points]
  set count [llength $points]
  set groups [expr {($count + $size - 1) / $size}]
  set left [expr {$groups > 1 ? ($groups + 1) / 2 * $count / $groups : $count / 2}]
  concat [split_groups [lrange $points 0 $left-1] $size $span] [split_groups [lrange $points $left end] $size $span]
}

# Groups of clock sinks packed greedily from the outside in, each within span (width plus height), the load of
# size sinks spread over span and the fanout limit. A group starts at the point farthest from the middle of those
# left and takes the point that grows its load least until nothing more fits. Halving by position gave half
# again as many groups, most of one to three points.
proc pack_groups {points size span fanout sink_cap wire_cap} {
  set budget [expr {$size * $sink_cap + $span * $wire_cap / 1000.0}]
  set groups {}
  while {[llength $points]} {
    lassign [centre $points] cx cy
    set far -1
    set index 0
    foreach point $points {
      set distance [expr {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy)}]
      if {$distance > $far} {
        set far $distance
        set seed $index
      }
      incr index
    }
    set group [list [lindex $points $seed]]
    set points [lreplace $points $seed $seed]
    lassign [lindex $group 0] x1 y1
    set x2 $x1
    set y2 $y1
    while {[llength $group] < $fanout} {
      set best {}
      set index 0
      foreach point $points {
        lassign $point x y
        set width [expr {max($x2, $x) - min($x1, $x) + max($y2, $y) - min($y1, $y)}]
        set load [expr {([llength $group] + 1) * $sink_cap + $width * $wire_cap / 1000.0}]
        if {$width <= $span && $load <= $budget && (![llength $best] || $width < [lindex $best 0])} {
          set best [list $width $index]
        }
        incr index
      }
      if {![llength $best]} {
        break
      }
      set point [lindex $points [lindex $best 1]]
      set points [lreplace $points [lindex $best 1] [lindex $best 1]]
      lappend group $point
      lassign $point x y
      set x1 [expr {min($x1, $x)}]
      set x2 [expr {max($x2, $x)}]
      set y1 [expr {min($y1, $y)}]
      set y2 [expr {max($y2, $y)}]
    }
    lappend groups $group
  }
  return $groups
}

proc centre {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

# lockup latches are held against repair, and let go only while their clock pin moves
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $held
}

proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm
}

# clock gates are cloned, one clone for each group of loads
proc clone_clock_gates {gate_master size span fanout sink_cap wire_cap} {
  set block [ord::get_db_block]
  set clones 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $gate_master} {
      continue
    }
    set output [$inst findITerm GCLK]
    set net [$output getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [pin_point $iterm] : [continue]}}]
    set groups [pack_groups $loads $size $span $fanout $sink_cap $wire_cap]
    set index 0
    foreach group $groups {
      lassign [centre $group] x y
      if {$index == 0} {
        set gate $inst
      } else {
        set gate [odb::dbInst_create $block [$inst getMaster] [$inst getName]_$index]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            [$gate findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
          }
        }
        set clone_net [new_net [$net getName]_$index]
        [$gate findITerm GCLK] connect $clone_net
        foreach load $group {
          move_pin [lindex $load 2] $clone_net
        }
        incr clones
      }
      $gate setLocation [expr {$x - [[$gate getMaster] getWidth] / 2}] $y
      $gate setPlacementStatus PLACED
      incr index
    }
  }
  global_connect
  return $clones
}

# Metal5 line along a row through the pins' stacks, or Metal4 line up a column. Each pin is {iterm x y}, or
# {bterm x y} for a port on the line.
proc line_shapes {kind at pins} {
  global tree_half
  set shapes {}
  if {$kind eq "h"} {
    set xs [lmap pin $pins {lindex $pin 1}]
    set low [tcl::mathfunc::min {*}$xs]
    set high [tcl::mathfunc::max {*}$xs]
    lappend shapes [list Metal5 [expr {$low - $tree_half}] [expr {$at - $tree_half}] [expr {$high + $tree_half}] [expr {$at + $tree_half}]]
    foreach pin $pins {
      lassign $pin term x y
      if {[string match *BTerm* $term]} {
        continue
      }
      lappend shapes {*}[stack_shapes $x $y]
      if {abs($y - $at) > 0} {
        lappend shapes [drop_shape $x $y $at]
      }
    }
  } else {
    set ys [lmap pin $pins {lindex $pin 2}]
    lappend shapes [list Metal4 [expr {$at - $tree_half}] [expr {[tcl::mathfunc::min {*}$ys] - $tree_half}] \
      [expr {$at + $tree_half}] [expr {[tcl::mathfunc::max {*}$ys] + $tree_half}]]
    foreach pin $pins {
      lappend shapes {*}[stack_shapes {*}[lrange $pin 1 2]]
    }
  }
  return $shapes
}

proc plan_net {net kind at pins} {
  global tree_plans
  set words {}
  foreach pin $pins {
    lassign $pin term x y
    if {[string match *BTerm* $term]} {
      lappend words [list B [$term getName] $x $y]
    } else {
      lappend words [list I [$term getName /] $x $y]
    }
  }
  set plan [list $kind $at $words]
  set property [odb::dbStringProperty_find $net clock_trunk_plan]
  if {$property ne "NULL"} {
    odb::dbProperty_destroy $property
  }
  odb::dbStringProperty_create $net clock_trunk_plan $plan
  $net setDoNotTouch 1
  $net setSigType CLOCK
  dict set tree_plans [$net getName] $plan
}

proc stack_of {term {end middle}} {
  concat [list $term] [pin_stack $term $end]
}

# tests for a trial placement: each stack and drop must keep clear of everything stored

proc stack_clear {iterm owner {line {}} {end middle}} {
  lassign [pin_stack $iterm $end] x y
  set shapes [stack_shapes $x $y]
  if {[llength $line] && $line != $y} {
    lappend shapes [drop_shape $x $y $line]
  }
  shapes_clear $shapes $owner
}

proc stack_keep {iterm owner {line {}} {end middle}} {
  lassign [pin_stack $iterm $end] x y
  set shapes [stack_shapes $x $y]
  if {[llength $line] && $line != $y} {
    lappend shapes [drop_shape $x $y $line]
  }
  shapes_add $shapes $owner
  list $iterm $x $y
}

proc line_clear {y x1 x2 owner} {
  global tree_half
  store_clear Metal5 [expr {$x1 - $tree_half}] [expr {$y - $tree_half}] [expr {$x2 + $tree_half}] [expr {$y + $tree_half}] $owner
}

proc line_keep {y x1 x2 owner} {
  global tree_half
  store_add Metal5 [expr {$x1 - $tree_half}] [expr {$y - $tree_half}] [expr {$x2 + $tree_half}] [expr {$y + $tree_half}] $owner
}

# a free cell near a point whose input stack and drop to a line keep clear
proc place_near {inst x y line owner {reach 40000}} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set x0 [expr {480 * round(($x - $width / 2) / 480.0)}]
  set rows {}
  foreach wider [list $reach [expr {3 * $reach}] [expr {8 * $reach}]] {
    foreach ry [rows_near $y [expr {$y - $wider}] [expr {$y + $wider}]] {
      if {$ry ni $rows} {
        lappend rows $ry
      }
    }
  }
  foreach ry $rows {
    for {set step 0} {$step < 240} {incr step} {
      set shift [expr {($step % 2 ? 1 : -1) * (($step + 1) / 2) * 480}]
      set cx [expr {$x0 + $shift}]
      set orient [row_orient $cx $ry $width]
      if {$orient eq "" || ![cell_free $cx $ry $width]} {
        continue
      }
      $inst setOrient $orient
      $inst setLocation $cx $ry
      set px [lindex [pin_stack [$inst findITerm A]] 0]
      set apart 1
      foreach other [expr {[dict exists $::line_pins $owner] ? [dict get $::line_pins $owner] : {}}] {
        if {abs($px - $other) < 820} {
          set apart 0
        }
      }
      if {$apart && [stack_clear [$inst findITerm A] $owner $line]} {
        hold_cell $inst $cx $ry
        dict lappend ::line_pins $owner $px
        return [stack_keep [$inst findITerm A] $owner $line]
      }
    }
  }
  error "clock tree: no place for [$inst getName] near [expr {$x / 1000.0}] [expr {$y / 1000.0}], last conflict $::last_conflict"
}

# one leaf buffer for each group of at most size sinks of a net within span, clock gates and registers apart
proc make_leaves {net prefix leaf_master gate_leaf_master size span} {
  set gates {}
  set others {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match *gcp* [[[$iterm getInst] getMaster] getName]]} {
      lappend gates [pin_point $iterm]
    } else {
      lappend others [pin_point $iterm]
    }
  }
  set groups {}
  foreach kind [list $gates $others] master [list $gate_leaf_master $leaf_master] {
    set bands {}
    foreach point $kind {
      dict lappend bands [band_of [lindex $point 1]] $point
    }
    dict for {band points} $bands {
      foreach group [pack_groups $points $size $span $size 0 0] {
        lappend groups [list $master $group]
      }
    }
  }
  set leaves {}
  set index 0
  foreach entry $groups {
    lassign $entry master group
    if {![llength $group]} {
      continue
    }
    set leaf [new_cell ${prefix}_leaf_$index $master]
    set leaf_net [new_net ${prefix}_leaf_${index}_net]
    [$leaf findITerm X] connect $leaf_net
    foreach point $group {
      move_pin [lindex $point 2] $leaf_net
    }
    lappend leaves [concat [centre $group] [list $leaf]]
    incr index
  }
  return $leaves
}

# Spine drivers sit on a column, input on the column's line, and each drives a Metal5 line along its own
# row to its leaf buffers.
proc make_spines {groups prefix column low high feed driver_master} {
  set spines {}
  set index [llength [dict get $::tree_spine_count $prefix]]
  foreach group $groups {
    set driver [new_cell ${prefix}_spine_$index $driver_master]
    set spine_net [new_net ${prefix}_spine_${index}_net]
    [$driver findITerm A] connect $feed
    [$driver findITerm X] connect $spine_net
    set xs [lmap leaf $group {lindex $leaf 0}]
    set ys [lsort -integer [lmap leaf $group {lindex $leaf 1}]]
    set x1 [expr {min([tcl::mathfunc::min {*}$xs], $column) - 20000}]
    set x2 [expr {max([tcl::mathfunc::max {*}$xs], $column) + 20000}]
    set test [list apply {{feed spine_net x1 x2 inst} {
      lassign [pin_stack [$inst findITerm X]] x y
      expr {[stack_clear [$inst findITerm A] [$feed getName]] && [stack_clear [$inst findITerm X] [$spine_net getName]] &&
        [line_clear $y $x1 $x2 [$spine_net getName]]}
    }} $feed $spine_net $x1 $x2]
    set middle [lindex $ys [expr {[llength $ys] / 2}]]
    place_on_column $driver A $column $middle [expr {max($low, $middle - 100000)}] [expr {min($high, $middle + 100000)}] $test
    set input [stack_keep [$driver findITerm A] [$feed getName]]
    set output [stack_keep [$driver findITerm X] [$spine_net getName]]
    dict lappend ::line_pins [$spine_net getName] [lindex $output 1]
    set line [lindex $output 2]
    line_keep $line $x1 $x2 [$spine_net getName]
    set pins [list $output]
    foreach leaf $group {
      lassign $leaf x y inst
      set y [expr {max($line - $::leaf_drop, min($line + $::leaf_drop, $y))}]
      [$inst findITerm A] connect $spine_net
      lappend pins [place_near $inst $x $y $line [$spine_net getName]]
    }
    set pin_xs [lmap pin $pins {lindex $pin 1}]
    if {[tcl::mathfunc::min {*}$pin_xs] < $x1 || [tcl::mathfunc::max {*}$pin_xs] > $x2} {
      error "clock tree: [$spine_net getName] runs past its kept line"
    }
    plan_net $spine_net h $line $pins
    lappend spines $input
    dict lappend ::tree_spine_count $prefix $index
    incr index
  }
  return $spines
}

# A free column near x for a Metal4 line from low to high. The driver on the column takes its input from a
# drop beside it (offset, from side_low to side_high), which must be free as well.
proc free_column {x low high owner offset side_low side_high} {
  global tree_half
  set x0 [expr {480 * round($x / 480.0)}]
  for {set step 0} {$step < 200} {incr step} {
    set cx [expr {$x0 + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * 480}]
    set sx [expr {$cx + $offset}]
    if {[store_clear Metal4 [expr {$cx - $tree_half}] $low [expr {$cx + $tree_half}] $high $owner] &&
        [store_clear Metal4 [expr {$sx - $tree_half}] $side_low [expr {$sx + $tree_half}] $side_high $owner]} {
      store_add Metal4 [expr {$cx - $tree_half}] $low [expr {$cx + $tree_half}] $high $owner
      return $cx
    }
  }
  error "clock tree: no free column near [expr {$x / 1000.0}]"
}

# a free place near a point that the test accepts
proc place_free {inst x y low high test} {
  set width [[$inst getMaster] getWidth]
  set x0 [expr {480 * round(($x - $width / 2) / 480.0)}]
  foreach ry [rows_near $y $low $high] {
    for {set step 0} {$step < 200} {incr step} {
      set cx [expr {$x0 + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * 480}]
      set orient [row_orient $cx $ry $width]
      if {$orient eq "" || ![cell_free $cx $ry $width]} {
        continue
      }
      $inst setOrient $orient
      $inst setLocation $cx $ry
      if {[{*}$test $inst]} {
        hold_cell $inst $cx $ry
        return
      }
    }
  }
  error "clock tree: no place for [$inst getName] near [expr {$x / 1000.0}] [expr {$y / 1000.0}], last conflict $::last_conflict"
}

proc port_point {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  list [[ord::get_db_block] findBTerm $name] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A chain of buffers in one band, each stage a short line to the next. start is the driving stack
# {iterm x y} on net start_net, and the chain's last line must stay free as far east as east. The first and
# last lines are left to the caller, which may hang more pins on them.
proc make_chain {start start_net count prefix master x0 pitch low high east} {
  set previous $start
  set previous_net $start_net
  set x $x0
  for {set stage 1} {$stage <= $count} {incr stage} {
    set cell [new_cell ${prefix}_$stage $master]
    set net [new_net ${prefix}_${stage}_net]
    [$cell findITerm A] connect $previous_net
    [$cell findITerm X] connect $net
    set test [list apply {{line owner line_x next east inst} {
      lassign [pin_stack [$inst findITerm A]] ax ay
      lassign [pin_stack [$inst findITerm X]] x y
      expr {[stack_clear [$inst findITerm A] $owner $line] && [stack_clear [$inst findITerm X] $next] &&
        [line_clear $line $line_x $ax $owner] && [line_clear $y $x $east $next]}
    }} [lindex $previous 2] [$previous_net getName] [lindex $previous 1] [$net getName] $east]
    place_free $cell $x [lindex $previous 2] $low $high $test
    set input [stack_keep [$cell findITerm A] [$previous_net getName] [lindex $previous 2]]
    if {$stage == 1} {
      set first $input
    } else {
      finish_line $previous_net $previous [list $input]
    }
    set previous [stack_keep [$cell findITerm X] [$net getName]]
    set previous_net $net
    set x [expr {$x + $pitch}]
  }
  list $first $previous $previous_net
}

# a line from its driver's stack through the given pins, kept and planned
proc finish_line {net driver pins} {
  set all [concat [list $driver] $pins]
  set xs [lmap pin $all {lindex $pin 1}]
  set y [lindex $driver 2]
  set x1 [tcl::mathfunc::min {*}$xs]
  set x2 [tcl::mathfunc::max {*}$xs]
  if {![line_clear $y $x1 $x2 [$net getName]]} {
    error "clock tree: the line of [$net getName] is blocked, $::last_conflict"
  }
  line_keep $y $x1 $x2 [$net getName]
  plan_net $net h $y $all
}
