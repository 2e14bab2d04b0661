# Trunk wires from the plan that the tree stage stores on each trunk net. While held, a net is special and
# its wires are special wires, which the routers leave alone and route round. Released, the same shapes are
# the net's own routing under the trunk rule, for extraction and the trunk report.

set stack_vias {Via3_s Via2_s Via1_XY_s}

proc trunk_plan_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[odb::dbStringProperty_find $net clock_trunk_plan] ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

proc trunk_plan {net} {
  [odb::dbStringProperty_find $net clock_trunk_plan] getValue
}

proc clear_trunk_wires {net} {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Held wires are 210 nm wider on each side than the rule's 0.4 um, which keeps the router's other wires
# at the rule's 0.42 um spacing from the wires as released.
proc hold_trunk_wires {} {
  global stack_vias
  set keepout 210
  set tech [ord::get_db_tech]
  set nets [trunk_plan_nets]
  foreach net $nets {
    clear_trunk_wires $net
    lassign [trunk_plan $net] kind at pins
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [trunk_shapes $kind $at $pins]
    foreach shape $shapes {
      lassign $shape layer x1 y1 x2 y2
      odb::dbSBox_create $swire [$tech findLayer $layer] [expr {$x1 - $keepout}] [expr {$y1 - $keepout}] \
        [expr {$x2 + $keepout}] [expr {$y2 + $keepout}] NONE
    }
    foreach pin $pins {
      lassign $pin type name x y
      if {$type eq "B"} {
        continue
      }
      foreach via $stack_vias {
        odb::dbSBox_create $swire [$tech findVia $via] $x $y NONE
      }
      if {$kind eq "h"} {
        odb::dbSBox_create $swire [$tech findVia Via4_s] $x $at NONE
      }
    }
    $net setSpecial
    $net setWireOrdered 0
  }
  puts "clock trunk: [llength $nets] nets held as special wires"
}

# wires only, the vias come from the stack list
proc trunk_shapes {kind at pins} {
  set half 200
  set shapes {}
  if {$kind eq "h"} {
    set xs [lmap pin $pins {lindex $pin 2}]
    lappend shapes [list Metal5 [expr {[tcl::mathfunc::min {*}$xs] - $half}] [expr {$at - $half}] \
      [expr {[tcl::mathfunc::max {*}$xs] + $half}] [expr {$at + $half}]]
    foreach pin $pins {
      lassign $pin type name x y
      if {$type eq "I" && $y != $at} {
        if {$y < $at} {
          lappend shapes [list Metal4 [expr {$x - $half}] $y [expr {$x + $half}] [expr {$at + $half}]]
        } else {
          lappend shapes [list Metal4 [expr {$x - $half}] [expr {$at - $half}] [expr {$x + $half}] $y]
        }
      }
    }
  } else {
    set ys [lmap pin $pins {lindex $pin 3}]
    lappend shapes [list Metal4 [expr {$at - $half}] [expr {[tcl::mathfunc::min {*}$ys] - $half}] \
      [expr {$at + $half}] [expr {[tcl::mathfunc::max {*}$ys] + $half}]]
  }
  return $shapes
}

proc release_trunk_wires {} {
  global stack_vias
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set rule [$block findNonDefaultRule $::clock_trunk_rule]
  set nets [trunk_plan_nets]
  foreach net $nets {
    clear_trunk_wires $net
    $net clearSpecial
    $net setNonDefaultRule $rule
    lassign [trunk_plan $net] kind at pins
    set layer [$tech findLayer [expr {$kind eq "h" ? "Metal5" : "Metal4"}]]
    set layer_rule [$rule getLayerRule $layer]
    set axis [expr {$kind eq "h" ? 2 : 3}]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath $layer ROUTED $layer_rule
    set junctions {}
    foreach pin [lsort -integer -index $axis $pins] {
      set along [lindex $pin $axis]
      if {![dict exists $junctions $along]} {
        if {$kind eq "h"} {
          dict set junctions $along [$encoder addPoint $along $at]
        } else {
          dict set junctions $along [$encoder addPoint $at $along]
        }
      }
      if {[lindex $pin 0] eq "B"} {
        $encoder addBTerm [$block findBTerm [lindex $pin 1]]
      }
    }
    foreach pin $pins {
      lassign $pin type name x y
      if {$type eq "B"} {
        continue
      }
      $encoder newPath [dict get $junctions [lindex $pin $axis]] ROUTED $layer_rule
      if {$kind eq "h"} {
        $encoder addTechVia [$tech findVia Via4_s]
        if {$y != $at} {
          $encoder addPoint $x $y 0 0
        }
      }
      foreach via $stack_vias {
        $encoder addTechVia [$tech findVia $via]
      }
      set iterm [$block findITerm $name]
      if {$iterm eq "NULL"} {
        error "clock trunk: no pin $name on [$net getName]"
      }
      $encoder addITerm $iterm
    }
    $encoder end
  }
  puts "clock trunk: [llength $nets] nets released to their routing"
}
