# Run from the repository root in the router's shell. Without a loaded design it reads CLOCK_TRUNK_DB (.odb,
# or .def with CLOCK_TRUNK_LEF), CLOCK_TRUNK_LIB and CLOCK_TRUNK_SDC from the environment.

if {[ord::get_db_block] eq "NULL"} {
  foreach lib $::env(CLOCK_TRUNK_LIB) {
    read_liberty $lib
  }
  if {[file extension $::env(CLOCK_TRUNK_DB)] eq ".def"} {
    foreach lef $::env(CLOCK_TRUNK_LEF) {
      read_lef $lef
    }
    read_def $::env(CLOCK_TRUNK_DB)
  } else {
    read_db $::env(CLOCK_TRUNK_DB)
  }
  foreach sdc $::env(CLOCK_TRUNK_SDC) {
    read_sdc $sdc
  }
}
source build/grade/clock_ndr.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set width [dict create {*}$::clock_trunk_width]
set spacing [dict create {*}$::clock_trunk_spacing]
set trunk [clock_trunk_nets mixed]

# Reads the ordinary wire and the special wires of a net alike, as {via|wire layer x0 y0 x1 y1}, with a via
# given by its metal boxes.
proc net_shapes {net} {
  set shapes {}
  set vias {}
  if {[$net getWire] ne "NULL"} {
    set shape [odb::dbShape]
    set items [odb::dbWireShapeItr]
    $items begin [$net getWire]
    while {[$items next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend vias [list $via {*}[$shape getViaXY]]
      } else {
        lappend shapes [list wire [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lappend vias [list $via {*}[$box getViaXY]]
      } else {
        lappend shapes [list wire [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach item $vias {
    lassign $item via x y
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        lappend shapes [list via [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    }
  }
  return $shapes
}

# every net's wires on the trunk layers, in 10 um bins
set bin [expr {10 * $dbu}]
set neighbours {}
foreach net [$block getNets] {
  foreach shape [net_shapes $net] {
    lassign $shape kind layer x0 y0 x1 y1
    if {$kind eq "via" || $layer ni $::clock_trunk_layers} {
      continue
    }
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
        dict lappend neighbours $layer,$bx,$by [list $x0 $y0 $x1 $y1 [$net getName]]
      }
    }
  }
}

set mixed_nets 0
foreach item $mixed {
  lassign $item net tree sinks
  puts "mixed net: [$net getName], tree cells $tree, sinks $sinks"
  incr mixed_nets
}

# trunk wires
set checked 0
set landings 0
set faults 0
set unrouted 0
foreach net $trunk {
  set shapes [net_shapes $net]
  if {![llength $shapes]} {
    puts "not routed: [$net getName]"
    incr unrouted
    continue
  }
  foreach shape $shapes {
    lassign $shape kind layer x0 y0 x1 y1
    if {$kind eq "via"} {
      continue
    }
    incr checked
    set where "[$net getName] $layer ([format %.3f [expr {$x0 / double($dbu)}]] [format %.3f [expr {$y0 / double($dbu)}]])\
      ([format %.3f [expr {$x1 / double($dbu)}]] [format %.3f [expr {$y1 / double($dbu)}]])"
    set problems {}

    # a wire within the layer's minimum area that touches a via of its net on that layer is that via's landing
    set landing 0
    if {($x1 - $x0) * ($y1 - $y0) <= [[$tech findLayer $layer] getArea]} {
      foreach other $shapes {
        lassign $other other_kind other_layer ox0 oy0 ox1 oy1
        if {$other_kind eq "via" && $other_layer eq $layer && $ox0 <= $x1 && $x0 <= $ox1 && $oy0 <= $y1 && $y0 <= $oy1} {
          set landing 1
          incr landings
          break
        }
      }
    }

    if {$layer ni $::clock_trunk_layers} {
      if {!$landing} {
        puts "off Metal4 and Metal5: $where"
        incr faults
      }
      continue
    }
    set wide [expr {min($x1 - $x0, $y1 - $y0) / double($dbu)}]
    if {!$landing && $wide < [dict get $width $layer] - 1e-6} {
      lappend problems "narrower than [dict get $width $layer] um: $where is $wide um"
    }
    set space [expr {round([dict get $spacing $layer] * $dbu)}]
    set close {}
    for {set bx [expr {($x0 - $space) / $bin}]} {$bx <= ($x1 + $space) / $bin} {incr bx} {
      for {set by [expr {($y0 - $space) / $bin}]} {$by <= ($y1 + $space) / $bin} {incr by} {
        if {![dict exists $neighbours $layer,$bx,$by]} {
          continue
        }
        foreach other [dict get $neighbours $layer,$bx,$by] {
          lassign $other ox0 oy0 ox1 oy1 name
          set dx [expr {max(0, max($ox0 - $x1, $x0 - $ox1))}]
          set dy [expr {max(0, max($oy0 - $y1, $y0 - $oy1))}]
          if {$name ne [$net getName] && hypot($dx, $dy) < $space && $name ni $close} {
            lappend close $name
          }
        }
      }
    }
    if {[llength $close]} {
      lappend problems "closer than [dict get $spacing $layer] um to [join $close {, }]: $where"
    }
    if {[llength $problems]} {
      puts [join $problems \n]
      incr faults
    }
  }
}

puts "clock trunk: [llength $trunk] trunk nets, $checked wires checked ($landings landings), $faults off the rule,\
  $mixed_nets mixed nets, $unrouted unrouted"
if {![llength $trunk] || $faults || $mixed_nets || $unrouted} {
  exit 1
}
