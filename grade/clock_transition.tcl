source flow/settings.tcl
source flow/corner_libs.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set checkpoint $::env(CLOCK_TRANSITION_DB)
set spef $::env(CLOCK_TRANSITION_SPEF)
set table $::env(CLOCK_TRANSITION_TABLE)
foreach file [list $checkpoint $spef] {
  if {![file isfile $file]} {
    error "clock transition: no file $file"
  }
}

# one corner a session, or the fast corner takes the slow delays
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_db $checkpoint
read_spef $spef

set ::clock_tree_built 1
read_constraints [dict get [list func $sdc_file shift $shift_sdc_file] $mode]
set_propagated_clock [all_clocks]
set limit $::grade_clock_transition

# The timer's own clock network gives the pins: every pin that a clock reaches through buffers, inverters,
# the clock mux and the clock gates, from the clock ports up to the register, latch and SRAM clock pins.
set block [ord::get_db_block]
set clock_pins {}
foreach port [get_ports *] {
  set pin [sta::find_pin [get_full_name $port]]
  if {[sta::is_clock $pin]} {
    lappend clock_pins [list $pin [$block findBTerm [get_full_name $port]]]
  }
}
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin]} {
    lappend clock_pins [list $pin [sta::sta_to_db_pin $pin]]
  }
}

# A register outside the clock network must have its clock pin tied off or open, as the spare flops have.
# Any other would mean a break in the network that hides pins from this check.
set registers 0
set clocked 0
set strays {}
foreach pin [all_registers -clock_pins] {
  incr registers
  if {[sta::is_clock $pin]} {
    incr clocked
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set inputs [llength [$net getBTerms]]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    foreach iterm [[$driver getInst] getITerms] {
      incr inputs [$iterm isInputSignal]
    }
  }
  if {$inputs} {
    lappend strays [get_full_name $pin]
  }
}

# every clock net must carry the routed parasitics
set names {}
foreach item $clock_pins {
  dict set names [get_full_name [lindex $item 0]] 1
}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation \n] {
  if {[regexp {^\s+(\S+)$} $line -> name] && [dict exists $names $name]} {
    lappend unannotated $name
  }
}

set out [open $table.part w]
puts $out [join [list corner $corner] \t]
puts $out [join [list mode $mode] \t]
puts $out [join [list limit $limit] \t]
puts $out [join [list registers $registers $clocked] \t]
foreach name $strays {
  puts $out [join [list stray $name] \t]
}
foreach name $unannotated {
  puts $out [join [list unannotated $name] \t]
}

# each pin with its net's load count and routed length
set dbu [$block getDbUnitsPerMicron]
set net_figures {}
foreach item $clock_pins {
  lassign $item pin term
  if {[$pin is_top_level_port]} {
    set cell port
  } else {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    dict set net_figures $net {- 0 0.0}
  } elseif {![dict exists $net_figures $net]} {
    set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0 : [$wire getLength] / double($dbu)}]
    dict set net_figures $net [list [$net getName] $loads [format %.1f $length]]
  }
  set rise [format %.4f [get_property $pin slew_max_rise]]
  set fall [format %.4f [get_property $pin slew_max_fall]]
  puts $out [join [list pin [get_full_name $pin] $cell $rise $fall {*}[dict get $net_figures $net]] \t]
}
puts $out [join [list end [llength $clock_pins]] \t]
close $out
file rename -force $table.part $table
puts "clock transition: $corner $mode, [llength $clock_pins] clock pins,\
  $clocked of $registers register clock pins clocked"
