# procedures of a metal-only change on the routed database, sourced by the change's own script after the
# database is open; the script sets ::block, ::dbu, ::record (an open file), ::lengths {} and ::touched {}

proc micron {value} {
  expr {$value / double($::dbu)}
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name in the released database"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name in the released database"
  }
  return $net
}

# nearest point of a net to a place, over the cells on it
proc net_distance {net point} {
  set best {}
  foreach iterm [$net getITerms] {
    set gap [distance [centre [$iterm getInst]] $point]
    if {$best eq "" || $gap < $best} {
      set best $gap
    }
  }
  foreach bterm [$net getBTerms] {
    if {![catch {$bterm getFirstPinLocation} location] && [llength $location] == 3 && [lindex $location 0]} {
      lassign $location found x y
      set gap [distance [list $x $y] $point]
      if {$best eq "" || $gap < $best} {
        set best $gap
      }
    }
  }
  return $best
}

proc nearest_net {names point} {
  set best {}
  foreach name $names {
    set net [find_net $name]
    set gap [net_distance $net $point]
    if {$best eq "" || $gap < [lindex $best 1]} {
      set best [list $net $gap]
    }
  }
  lindex $best 0
}

# spare groups with every input still on its tie
proc free_spares {} {
  set groups {}
  foreach inst [$::block getInsts] {
    if {![regexp {^(spare_\w+_\d+)_(inv|buf|nand2|nor2|mux2|flop)$} [$inst getName] -> group kind]} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ![string match ${group}_* [[$iterm getNet] getName]]} {
        set free 0
      }
    }
    if {$free} {
      dict set groups $group $kind $inst
    }
  }
  return $groups
}

# The group with every kind needed that lies nearest, in sum, to the pins and nets its cells join.
proc nearest_group {kinds anchors} {
  set best {}
  dict for {group cells} [free_spares] {
    set missing [lmap kind $kinds {expr {[dict exists $cells $kind] ? [continue] : $kind}}]
    if {[llength $missing]} {
      continue
    }
    set point [centre [dict get $cells [lindex $kinds 0]]]
    set cost 0
    foreach anchor $anchors {
      lassign $anchor type value
      if {$type eq "point"} {
        incr cost [distance $value $point]
      } else {
        incr cost [net_distance [nearest_net $value $point] $point]
      }
    }
    if {$best eq "" || $cost < [lindex $best 1]} {
      set best [list $group $cost]
    }
  }
  if {$best eq ""} {
    error "eco: no spare group has a free [join $kinds {, }]"
  }
  return [lindex $best 0]
}

# a spare input leaves its tie for a net
proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set tie [$iterm getNet]
  foreach changed [list $tie $net] {
    if {![dict exists $::lengths [$changed getName]]} {
      dict set ::lengths [$changed getName] [wire_length $changed]
    }
  }
  $tie setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  lappend ::touched [$tie getName] [$net getName]
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  lappend ::touched $name
  return $net
}

proc note {patch item value} {
  puts $::record [join [list $patch $item $value] \t]
  puts "eco: $patch $item $value"
}

proc wire_length {net} {
  if {[$net getWire] eq "NULL"} {
    return 0
  }
  [$net getWire] getLength
}

# The changed nets are routed on the given layers with the clock trunk held, so that the layers above keep the
# release's shapes wherever no changed net had wire there before.
proc route_change {layers congestion_report drc_report} {
  set nets [lmap name [lsort -unique $::touched] {find_net $name}]
  foreach net $nets {
    if {[string match spare_* [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  foreach inst [$::block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  global_connect
  source $::env(LAYOUT_HOOKS)
  net_layer_range $nets $layers
  global_route -end_incremental -congestion_report_file $congestion_report
  set_thread_count $::route_threads
  lassign [split $::signal_layers -] bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $drc_report -drc_report_iter_step 8
  release_trunk_wires
}
