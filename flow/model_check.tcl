source flow/settings.tcl
set views_dir $::env(VIEWS_DIR)
set check_dir $::env(CHECK_DIR)
set corner $::env(CORNER)
set side $::env(SIDE)
source flow/corner_libs.tcl

foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}

# The model hides the registers, so both sides count the port budgets from the block's clock pins, as the
# functional constraints do before the tree is built.
if {$side eq "flat"} {
  read_db $::env(FLOW_DIR)/final.odb
  read_spef $views_dir/$top.$corner.spef
  read_sdc constraints/func.sdc
} else {
  read_liberty $views_dir/${top}_$corner.lib
  read_verilog $check_dir/${top}_top.v
  link_design ${top}_top
  read_sdc $check_dir/model_$corner.sdc
}
set_propagated_clock [all_clocks]

# minimal top, from the flat side
if {$side eq "flat"} {
  set buses {}
  set out [open $check_dir/${top}_top.v w]
  puts $out "module ${top}_top ("
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set index 0
    regexp {^(.*)\[(\d+)\]$} $name -> name index
    set direction [string tolower [$bterm getIoType]]
    if {[dict exists $buses $name]} {
      lassign [dict get $buses $name] direction width
      dict set buses $name [list $direction [expr {max($width, $index + 1)}]]
    } else {
      dict set buses $name [list $direction [expr {$name eq [$bterm getName] ? 0 : $index + 1}]]
    }
  }
  set declarations {}
  set connections {}
  dict for {name figures} $buses {
    lassign $figures direction width
    lappend declarations [expr {$width ? "  $direction \[[expr {$width - 1}]:0\] $name" : "  $direction $name"}]
    lappend connections "    .$name\($name\)"
  }
  puts $out "[join $declarations ",\n"]\n);"
  puts $out "  $top u_block (\n[join $connections ",\n"]\n  );"
  puts $out "endmodule"
  close $out

  # The clock mux that the constraints cut lies inside the model, so lines on inner cells and pins go. The
  # derates stay: the model's checks carry them already, but its delay arcs (clock to output, clock tree) do
  # not, and the derates act on those alone.
  write_sdc $check_dir/func_$corner.sdc
  set in [open $check_dir/func_$corner.sdc]
  set out [open $check_dir/model_$corner.sdc w]
  set continued 0
  foreach line [split [read $in] \n] {
    set continues [string match {*\\} $line]
    if {[regexp {get_cells|get_pins} $line]} {
      if {$continued || $continues} {
        error "model check: cannot drop a line of a longer constraint: $line"
      }
    } else {
      puts $out $line
    }
    set continued $continues
  }
  close $in
  close $out
}

# worst slack of each port group, setup and hold
set groups {chan chan_* det det_* axi s_axi_* scan scan_* reset {rst_n axi_rst_n}}
set out [open $check_dir/${side}_$corner.tsv w]
foreach {group pattern} $groups {
  foreach direction {input output} {
    set ports [get_ports -quiet -filter "direction == $direction" $pattern]
    if {![llength $ports]} {
      continue
    }
    set where [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach {check delay} {setup max hold min} {
      set worst ""
      foreach end [find_timing_paths $where $ports -path_delay $delay -group_path_count 1] {
        set slack [get_property $end slack]
        set period [get_property [$end target_clk] period]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set worst [list $slack $period]
        }
      }
      puts $out [join [list slack $group $direction $check {*}[expr {$worst eq "" ? {- -} : $worst}]] \t]
    }
  }
}

# the SRAM clock branch and the mean register arrival with derates, for the record
if {$side eq "flat"} {
  set ::clock_tree_built 1
  foreach clock {clk axi_clk} {
    puts $out [join [list mean $clock [format %.4f [mean_clock_arrival $clock]]] \t]
  }
  set times {}
  foreach pin [get_pins u_ct.g_bank*.u_sram.u_macro/A_CLK] {
    with_output_to_variable text {report_arrival -digits 4 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "model check: no rising clock arrival at [get_full_name $pin]"
    }
    lappend times $early $late
  }
  if {[llength $times] != 16} {
    error "model check: found [expr {[llength $times] / 2}] SRAM clock pins, expected 8"
  }
  puts $out [join [list sram clk early [tcl::mathfunc::min {*}$times] late [tcl::mathfunc::max {*}$times]] \t]
}

# Earliest and latest arrival at the register clock pins, the model's by its clock tree arcs. The timer adds
# those arcs as the library gives them, without derates, so both sides are compared without.
unset_timing_derate
foreach clock {clk axi_clk} {
  with_output_to_variable text {report_clock_latency -clock $clock -include_internal_latency -digits 4}
  if {![regexp {rise -> rise\s.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency} $text -> early late]} {
    error "model check: no rising latency of $clock in\n$text"
  }
  puts $out [join [list latency $clock early $early late $late [get_property [get_clocks $clock] period]] \t]
}
close $out
