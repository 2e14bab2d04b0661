define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $flow_dir/$checkpoint
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Both modes at both corners, with port budgets taken from the built tree. The functional mode takes over the
# two corners, and commands that name no scene act on its slow one.
proc read_modes {} {
  global sdc_file shift_sdc_file slow_libs fast_libs
  set ::clock_tree_built 1
  set_mode func
  read_constraints $sdc_file
  read_sdc -mode shift $shift_sdc_file
  if {"shift_slow" ni [lmap scene [get_scenes] {get_name $scene}]} {
    define_scene shift_slow -mode shift -liberty $slow_libs
    define_scene shift_fast -mode shift -liberty $fast_libs
  }
  set_mode func
  set_propagated_clock [all_clocks]
}

# clock arrival at a pin, midway between early and late, as the port budgets take it
proc arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock report: no rising clock arrival at [get_full_name $pin] in scene $scene"
  }
  expr {($early + $late) / 2}
}

proc register_clock_pins {clock pattern} {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [[[ord::get_db_block] findInst [get_full_name $cell]] getMaster]
    if {[$master isBlock] || [string match sg13g2_slgcp* [$master getName]]} {
      continue
    }
    if {[string match $pattern [get_full_name $cell]]} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    error "clock report: no register of $clock matches $pattern"
  }
  return $pins
}

# count, mean, earliest and latest arrival
proc tree_figures {pins scene} {
  set times [lmap pin $pins {arrival $pin $scene}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  list [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

proc mean_arrival {pins scene} {
  lindex [tree_figures $pins $scene] 1
}

proc sram_name {bank} {
  return "u_ct.g_bank\\\[$bank\\\].u_sram.u_macro"
}

# SRAM banks in the block, counted up from bank 0
proc sram_banks_in_design {} {
  set block [ord::get_db_block]
  set banks 0
  while {[$block findInst [sram_name $banks]] ne "NULL"} {
    incr banks
  }
  if {!$banks} {
    error "no SRAM macro [sram_name 0] in the block"
  }
  return $banks
}

proc bank_pattern {bank} {
  return "u_ct.g_bank\\\[$bank\\\].*"
}

# hold cells in the buffer chains in front of the SRAM inputs, by cell
proc sram_hold_cells {} {
  set block [ord::get_db_block]
  set seen {}
  set counts {}
  set banks [sram_banks_in_design]
  for {set bank 0} {$bank < $banks} {incr bank} {
    foreach iterm [[$block findInst [sram_name $bank]] getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "A_CLK"} {
        continue
      }
      set net [$iterm getNet]
      while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(buf|dlygate)} $master] || [dict exists $seen [$inst getName]]} {
          break
        }
        dict set seen [$inst getName] 1
        if {[string match hold* [$inst getName]]} {
          dict incr counts $master
        }
        set net [[$inst findITerm A] getNet]
      }
    }
  }
  return $counts
}

# insertion delay and spread of both trees, and the lead of each SRAM clock over its bank's registers
proc report_clocks {file} {
  set trees [list clk [register_clock_pins clk *] axi_clk [register_clock_pins axi_clk *]]
  set out [open $file w]
  puts $out [format "%-8s %-5s %9s %8s %8s %8s %8s" clock scene registers mean early late spread]
  foreach scene {slow fast} {
    set means {}
    foreach {clock pins} $trees {
      lassign [tree_figures $pins $scene] count mean early late
      dict set means $clock $mean
      puts $out [format "%-8s %-5s %9d %8.3f %8.3f %8.3f %8.3f" $clock $scene $count $mean $early $late [expr {$late - $early}]]
    }
    set gap [expr {[dict get $means axi_clk] - [dict get $means clk]}]
    set verdict [expr {abs($gap) <= $::axi_balance ? "within" : "over"}]
    puts $out [format "axi_clk mean against clk at %s: %.3f ns, %s the allowed %.3f" $scene $gap $verdict $::axi_balance]
  }
  puts $out ""
  puts $out [format "%-5s %-5s %10s %10s %8s" bank scene registers sram_clock lead]
  set banks [sram_banks_in_design]
  foreach scene {slow fast} {
    for {set bank 0} {$bank < $banks} {incr bank} {
      set mean [mean_arrival [register_clock_pins clk [bank_pattern $bank]] $scene]
      set sram_clock [arrival [get_pins [sram_name $bank]/A_CLK] $scene]
      puts $out [format "%-5d %-5s %10.3f %10.3f %8.3f" $bank $scene $mean $sram_clock [expr {$mean - $sram_clock}]]
    }
  }
  set cells [sram_hold_cells]
  set delays [llength [lsearch -all [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] axi_clk_delay*]]
  puts $out ""
  puts $out "buffers in front of the clock mux: $delays"
  puts $out "hold cells in front of the SRAM inputs: [tcl::mathop::+ 0 {*}[dict values $cells]]"
  dict for {master count} $cells {
    puts $out "  $master $count"
  }
  close $out
}

# buffers and nets of the buffer tree behind a port
proc buffer_tree {port} {
  set tree [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set buffers {}
  for {set index 0} {$index < [llength $tree]} {incr index} {
    foreach iterm [[lindex $tree $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend tree [[$inst findITerm X] getNet]
      }
    }
  }
  concat $buffers $tree
}

# Both modes hold scan_en and scan_mode constant, so the timer gives their trees no slew, and repair let the
# scan_mode tree grow 2.2 ns edges. Both are freed while the limits are repaired or reported, and the
# scan_mode tree is then held, as placement holds the scan_en tree.
proc repair_limits {{slew_margin 10}} {
  foreach object [buffer_tree scan_mode] {
    $object setDoNotTouch 0
  }
  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_design -slew_margin $slew_margin -cap_margin 10
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  foreach object [buffer_tree scan_mode] {
    $object setDoNotTouch 1
  }
}

proc report_limits {file} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

# The functional constraints hold scan_en at 0. It is freed while hold is repaired, so that the scan paths
# are padded in the functional mode as well as in the shift mode.
proc repair_hold {margin report} {
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $margin
  report_scenes $report
  set_case_analysis 0 [get_ports scan_en]
}

# worst and total negative slack of each scene, setup and hold
proc report_scenes {file} {
  set out [open $file w]
  puts $out [format "%-11s %10s %10s %10s %10s" scene setup_wns setup_tns hold_wns hold_tns]
  foreach name {slow fast shift_slow shift_fast} {
    set scene [sta::find_scene $name]
    set figures {}
    foreach side {max min} {
      lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      lappend figures [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    }
    puts $out [format "%-11s %10.3f %10.3f %10.3f %10.3f" $name {*}$figures]
  }
  close $out
}
