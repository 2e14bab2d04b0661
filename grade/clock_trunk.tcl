# A clock net that feeds a tree cell is a trunk net, even where it also reaches register clock pins. Tree cells
# are the buffers, inverters, multiplexers and delay cells, taken as every cell that is not a register, latch,
# clock gate or macro. A net that feeds only those sinks is a leaf. A clock gate is a sink of its input net, and
# its output net is judged again by the same test.
proc clock_trunk_nets {{mixed_name ""}} {
  if {$mixed_name ne ""} {
    upvar 1 $mixed_name mixed
  }
  set mixed {}
  if {![llength [get_lib_cells -quiet *]]} {
    error "clock trunk: no Liberty is loaded, so register clock pins can't be told apart"
  }
  set block [ord::get_db_block]
  set queue {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set port [$block findBTerm [get_full_name $source]]
      if {$port eq "NULL"} {
        error "clock trunk: clock [get_name $clock] starts on [get_full_name $source], not on a port"
      }
      lappend queue [$port getNet]
    }
  }

  # load kinds, cached by master
  set kinds {}
  set seen {}
  set trunk {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set tree 0
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![sta::is_clock [get_pins [$iterm getName /]]]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {![dict exists $kinds [$master getName]]} {
        set cell [get_lib_cells -quiet [$master getName]]
        if {[$master isBlock]} {
          set kind sink
        } elseif {![llength $cell]} {
          error "clock trunk: [$master getName] on clock net [$net getName] has no Liberty view"
        } elseif {[get_property $cell is_clock_gate]} {
          set kind gate
        } elseif {[get_property $cell is_sequential]} {
          set kind sink
        } else {
          set kind tree
        }
        dict set kinds [$master getName] $kind
      }
      set kind [dict get $kinds [$master getName]]
      if {$kind eq "tree"} {
        incr tree
      } else {
        incr sinks
      }
      if {$kind eq "sink"} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [sta::is_clock [get_pins [$output getName /]]]} {
          lappend queue [$output getNet]
        }
      }
    }
    if {$tree} {
      lappend trunk $net
      if {$sinks} {
        lappend mixed [list $net $tree $sinks]
      }
    }
  }
  return $trunk
}

proc assign_clock_trunk_rule {} {
  set rule [[ord::get_db_block] findNonDefaultRule $::clock_trunk_rule]
  set nets [clock_trunk_nets]
  foreach net $nets {
    $net setNonDefaultRule $rule
  }
  puts "clock trunk: rule $::clock_trunk_rule on [llength $nets] nets"
}
