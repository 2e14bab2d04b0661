source flow/settings.tcl
source flow/corner_libs.tcl

foreach lib [dict get $corner_libs typ] {
  read_liberty $lib
}

# the routed layout with its extraction, or the synthesized netlist without wires
if {[info exists ::env(CHECKPOINT)]} {
  read_db $::env(CHECKPOINT)
  set ::clock_tree_built 1
  read_constraints $sdc_file
  set_propagated_clock [all_clocks]
  if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
    set wires "extracted, [file tail $::env(SPEF)]"
  } else {
    # no sign-off run or views to take the extraction from, so it is made here with the kit's rules
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(EXTRACTED_SPEF)
    read_spef $::env(EXTRACTED_SPEF)
    set wires "extracted in this run, [file tail $::env(EXTRACTED_SPEF)]"
  }
  with_output_to_variable annotation {report_parasitic_annotation}
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "power test: no count of unannotated drivers in the parasitic annotation report"
  }
  # spare cell outputs and unread inputs drive no wire; more than that means the SPEF is another netlist's
  set nets [llength [get_nets *]]
  if {$unannotated > 0.01 * $nets} {
    error "power test: $unannotated drivers of $nets nets have no parasitics, so the SPEF is not this layout's"
  }
  set design "layout [file tail $::env(CHECKPOINT)]"
} else {
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
  read_verilog $::env(NETLIST)
  link_design $top
  read_constraints $sdc_file
  set wires "none, pin loads only"
  set design "synthesized netlist [file tail $::env(NETLIST)]"
}

# the window that the testbench printed
set log [open $::env(SIM_LOG)]
set text [read $log]
close $log
if {![regexp {MEMTEST WINDOW begin_ps (\d+) end_ps (\d+) cycles (\d+) from_start (\d+) half_ps (\d+)} $text \
        -> begin_ps end_ps window_cycles from_start half_ps]} {
  error "power test: no window line in $::env(SIM_LOG)"
}
if {![regexp {MEMTEST POWER PASS: DONE and FAIL 0 read at cycle (\d+) after START} $text -> done_cycle]} {
  error "power test: the testbench did not pass in $::env(SIM_LOG)"
}
set sim_period_ns [expr {2 * $half_ps / 1000.0}]

read_vcd -scope memtest_power_tb/u_dut -nets -begin_time $begin_ps -end_time $end_ps $::env(VCD)
with_output_to_variable annotation {report_activity_annotation}
if {![regexp -line {^vcd\s+(\d+)$} $annotation -> annotated] || ![regexp -line {^unannotated\s+(\d+)$} $annotation -> missing]} {
  error "power test: activity annotation report unparsed"
}
# Unused outputs of a cell have no net, and so no signal in the dump; a larger share means the dump and
# the netlist do not match.
if {$missing > 0.01 * ($annotated + $missing)} {
  error "power test: $missing of [expr {$annotated + $missing}] pins have no activity from the dump"
}

# classes
with_output_to_variable power {report_power -digits 6}
set classes {}
foreach group {Sequential Combinational Clock Macro Total} {
  if {![regexp "\n$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $power -> internal switching leakage total]} {
    error "power test: no $group line in the power report"
  }
  dict set classes $group [list [expr {$internal + $switching}] $leakage]
}

# memory self-test cells, as far as the netlist keeps their names
set memtest_cells [get_cells -quiet {u_ct.u_memtest.*}]
if {![llength $memtest_cells]} {
  error "power test: no instance named u_ct.u_memtest.* in the netlist"
}
set memtest_dynamic 0.0
set memtest_leakage 0.0
foreach cell $memtest_cells {
  lassign [sta::instance_power $cell [sta::cmd_scene]] internal switching leakage
  set memtest_dynamic [expr {$memtest_dynamic + $internal + $switching}]
  set memtest_leakage [expr {$memtest_leakage + $leakage}]
}
dict set classes memtest [list $memtest_dynamic $memtest_leakage]

# SRAM power of the test from the Liberty energies
set table [open $::env(SRAM_TABLE)]
gets $table header
if {$header ne "macro\tclock_mhz\taccess_w\tleakage_w\tfunction_w"} {
  error "power test: unexpected header in $::env(SRAM_TABLE)"
}
set sram {}
while {[gets $table line] >= 0} {
  lassign [split $line \t] macro clock access leakage function
  if {$macro eq $sram_master} {
    dict set sram [format %.1f $clock] [list $access $leakage]
  }
}
close $table

# The dump holds the activity of one cycle at the simulated period, so the dynamic power scales with the
# clock and the leakage does not.
proc at_clock {entry mhz period_ns} {
  lassign $entry dynamic leakage
  return [expr {($dynamic * $mhz * $period_ns / 1000.0 + $leakage) * 1e3}]
}

set out [open $::env(REPORT) w]
puts $out "power in the memory self-test, typical corner, $design, wires $wires"
puts $out "window of $window_cycles cycles from cycle $from_start after START, simulated at $sim_period_ns ns,\
  DONE and FAIL 0 read at cycle $done_cycle after START"
puts $out "activity: $annotated pins from the dump, $missing without"
puts $out ""
set mhz_list $::env(CLOCK_MHZ)
set figures {}
foreach mhz $mhz_list {
  set key [format %.1f $mhz]
  if {![dict exists $sram $key]} {
    error "power test: no $sram_master row at $mhz MHz in $::env(SRAM_TABLE)"
  }
  lassign [dict get $sram $key] access leakage
  foreach group {Sequential Combinational Clock memtest Macro} {
    dict set figures $group $mhz [at_clock [dict get $classes $group] $mhz $sim_period_ns]
  }
  set logic 0.0
  foreach group {Sequential Combinational Clock} {
    set logic [expr {$logic + [dict get $figures $group $mhz]}]
  }
  set sram_mw [expr {($access + $::env(SRAM_BANKS) * $leakage) * 1e3}]
  dict set figures logic $mhz $logic
  dict set figures sram $mhz $sram_mw
  dict set figures total $mhz [expr {$logic + $sram_mw}]
}
puts $out [format "%-34s %s" "mW at" [join [lmap mhz $mhz_list {format "%10s" "$mhz MHz"}] " "]]
foreach {key label} [list \
  Sequential "sequential" \
  Combinational "combinational" \
  Clock "clock" \
  logic "logic" \
  memtest "u_ct.u_memtest, [llength $memtest_cells] cells by name" \
  sram "SRAM, Liberty energies" \
  total "total in test" \
  Macro "SRAM, power analysis (not added)"] {
  puts $out [format "%-34s %s" $label [join [lmap mhz $mhz_list {format "%10.3f" [dict get $figures $key $mhz]}] " "]]
}
puts $out ""
puts $out "logic: the sequential, combinational and clock classes, u_ct.u_memtest within them. SRAM: one access\
  a cycle by the Liberty energies and the leakage of $::env(SRAM_BANKS) macros ($sram_master)."
close $out

set first [lindex $mhz_list 0]
puts [format "power test: %s MHz logic %.3f mW, SRAM %.3f mW, total %.3f mW" $first \
  [dict get $figures logic $first] [dict get $figures sram $first] [dict get $figures total $first]]
