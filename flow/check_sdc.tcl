source flow/settings.tcl
set views_dir $::env(VIEWS_DIR)
set sdc $::env(HANDOFF_SDC)

# The file must stand alone: no helper, no grade file, no project procedure.
set in [open $sdc]
set text [read $in]
close $in
foreach {word pattern} {source {(^|\n)\s*source\s} at_mean_arrival at_mean_arrival mean_clock_arrival mean_clock_arrival
  build/grade build/grade /opt/signoff /opt/signoff} {
  if {[regexp $pattern $text]} {
    error "sdc check: $sdc still names $word"
  }
}

foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $views_dir/$top.v
link_design $top
read_sdc $sdc

set clocks [all_clocks]
if {![llength $clocks]} {
  error "sdc check: $sdc creates no clock"
}
set report $sdc.check_setup
check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks > $report
set in [open $report]
set lines [split [string trim [read $in]] \n]
close $in

# The spare flops hold their clock pins on a tie until a change uses them, so they are the only unclocked
# registers that may stand. Any other pin keeps the section, and so fails.
set kept {}
set spares 0
foreach line $lines {
  if {[regexp {^\s*spare_\w+_flop/CLK$} $line]} {
    incr spares
  } else {
    lappend kept $line
  }
}
if {[llength $kept] == 1 && [regexp {^Warning: There are (\d+) unclocked register/latch pins\.$} [lindex $kept 0] -> count] &&
    $count == $spares} {
  set kept {}
}
set found [string trim [join $kept \n]]
if {$found ne ""} {
  error "sdc check: check_setup on $sdc:\n$found"
}

# written again, it must come out the same, so nothing was lost on the way in
proc constraints {file} {
  set in [open $file]
  set lines [lsearch -all -inline -not -regexp [split [read $in] \n] {^#}]
  close $in
  return $lines
}
write_sdc $sdc.again
set first [constraints $sdc]
set second [constraints $sdc.again]
if {$first ne $second} {
  set index 0
  while {[lindex $first $index] eq [lindex $second $index]} {
    incr index
  }
  error "sdc check: $sdc reads back differently from line [expr {$index + 1}] on:\n[lindex $first $index]\n[lindex $second $index]"
}
puts "sdc check: $sdc read alone and written again unchanged ([llength $first] lines), clocks [lmap clock $clocks {get_name $clock}], $spares spare flops unclocked"
