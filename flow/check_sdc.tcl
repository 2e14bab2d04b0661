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

# clocks and periods as the clock file of the grade or mode creates them
set clock_sdc $::env(CLOCK_SDC)
set in [open $clock_sdc]
set periods {}
foreach line [split [read $in] \n] {
  if {![regexp {^\s*create_clock\s} $line]} {
    continue
  }
  if {![regexp {\s-name\s+(\S+)} $line -> name] || ![regexp {\s-period\s+([0-9.]+)} $line -> period]} {
    error "sdc check: cannot read the clock of $clock_sdc: $line"
  }
  dict set periods $name $period
}
close $in
if {![dict size $periods]} {
  error "sdc check: $clock_sdc creates no clock"
}
set names [lsort [lmap clock $clocks {get_name $clock}]]
if {$names ne [lsort [dict keys $periods]]} {
  error "sdc check: $sdc creates clocks $names, but $clock_sdc creates [lsort [dict keys $periods]]"
}
foreach clock $clocks {
  set period [get_property $clock period]
  set expected [dict get $periods [get_name $clock]]
  if {abs($period - $expected) > 1e-4} {
    error "sdc check: $sdc: clock [get_name $clock] has a period of [format %g $period] ns, against $expected ns in $clock_sdc"
  }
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
set figures [lmap clock $clocks {format "%s %g ns" [get_name $clock] [get_property $clock period]}]
puts "sdc check: $sdc read alone and written again unchanged ([llength $first] lines), clocks [join $figures {, }] as in $clock_sdc, $spares spare flops unclocked"
