source flow/settings.tcl
source flow/corner_libs.tcl
set flow_dir $::env(FLOW_DIR)
set corner $::env(CORNER)

foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_db $flow_dir/$::env(CHECKPOINT)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]

# the sign-off run's activity table, pin by pin and port by port, set in groups of equal values
namespace eval ::so {}
set table [open $::env(ACTIVITY)]
while {[gets $table line] >= 0} {
  if {[string match {set "::so::activity(*} $line]} {
    eval $line
  }
}
close $table
if {![array exists ::so::activity]} {
  error "power corners: no activity in $::env(ACTIVITY)"
}
set groups {}
foreach kind {pins ports} objects [list [get_pins -hierarchical *] [get_ports *]] {
  foreach object $objects {
    set name [string map {\\ {} / .} [get_full_name $object]]
    if {[info exists ::so::activity($name)]} {
      dict lappend groups [list $kind {*}$::so::activity($name)] $object
    }
  }
}
dict for {key objects} $groups {
  lassign $key kind density duty
  set option [expr {$kind eq "pins" ? "-pins" : "-input_ports"}]
  set_power_activity $option $objects -density [expr {$density * 1e-9}] -duty $duty
}

with_output_to_variable text {report_power -digits 6}
set out [open $::env(REPORT) w]
puts $out "power at the $corner corner, [file tail $::env(SPEF)], activity of [file dirname $::env(ACTIVITY)]"
puts $out $text
close $out
if {![regexp {\nTotal\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
  error "power corners: no total in the power report"
}
puts [format "power corners: %s total %.3f mW, leakage %.4f mW" $corner [expr {$total * 1e3}] [expr {$leakage * 1e3}]]
