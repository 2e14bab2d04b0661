source flow/settings.tcl
source flow/corner_libs.tcl
set supply 1.2
set limit $::env(IR_LIMIT)
set work $::env(IR_WORK)
file mkdir $work

foreach lib [dict get $corner_libs typ] {
  read_liberty $lib
}
read_db $::env(CHECKPOINT)
set block [ord::get_db_block]

# instances by their names as the power table writes them, without escapes
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}

# sign-off power of every instance
set table [open $::env(POWER_TABLE)]
set header [gets $table]
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  error "ir test: $::env(POWER_TABLE): unexpected header '$header'"
}
set power [dict create]
set number 1
while {[gets $table line] >= 0} {
  incr number
  set fields [split $line \t]
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
    error "ir test: $::env(POWER_TABLE):$number: unparsed line"
  }
  set name [lindex $fields 0]
  if {![dict exists $instances $name]} {
    error "ir test: $::env(POWER_TABLE):$number names no instance $name of the layout"
  }
  dict set power $name [lindex $fields 5]
}
close $table
if {[dict size $power] != [dict size $instances]} {
  error "ir test: the power table gives [dict size $power] of [dict size $instances] instances"
}
set function_total 0.0
dict for {name watts} $power {
  set_pdnsim_inst_power -inst [[dict get $instances $name] getName] -power $watts
  set function_total [expr {$function_total + $watts}]
}

# test power of the macro at this clock, typical corner
set clock_mhz $::env(CLOCK_MHZ)
set table [open $::env(TEST_POWER)]
if {[gets $table] ne "macro\tclock_mhz\taccess_w\tleakage_w\tfunction_w"} {
  error "ir test: $::env(TEST_POWER): unexpected header"
}
while {[gets $table line] >= 0} {
  lassign [split $line \t] macro clock access leakage
  if {$macro eq $sram_master && $clock == $clock_mhz} {
    set test_access $access
    set test_leakage $leakage
  }
}
close $table
if {![info exists test_access]} {
  error "ir test: $::env(TEST_POWER) has no $sram_master at $clock_mhz MHz"
}

# banks in order of their names, taken in groups that the test runs together
set banks {}
dict for {name inst} $instances {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend banks $name
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != $sram_banks} {
  error "ir test: [llength $banks] instances of $sram_master, $sram_banks expected"
}
set group_size $::env(TEST_MACROS)
set cases [list function {}]
for {set index 0} {$index < $sram_banks} {incr index $group_size} {
  set group [lrange $banks $index [expr {$index + $group_size - 1}]]
  lappend cases "bank [join [lmap name $group {regsub {.*g_bank\[(\d+)\].*} $name {\1}}] +]" $group
}
set macro_test [expr {$test_access / $group_size + $test_leakage}]

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# worst point of a voltage file, overall and at the named instances
proc worst_point {path rail group} {
  set file [open $path]
  if {[gets $file] ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    error "ir test: $path: unexpected header"
  }
  set worst {-1 {} 0 0}
  set at_group -1
  set number 1
  while {[gets $file line] >= 0} {
    incr number
    set fields [split $line ,]
    set volts [lindex $fields end]
    if {[llength $fields] < 6 || ![string is double -strict $volts]} {
      error "ir test: $path:$number: unparsed line"
    }
    set drop [expr {$rail eq "VDD" ? $::supply - $volts : $volts}]
    if {$drop > [lindex $worst 0]} {
      set worst [list $drop [lindex $fields 0] [lindex $fields end-2] [lindex $fields end-1]]
    }
    if {[string map {\\ {}} [lindex $fields 0]] in $group && $drop > $at_group} {
      set at_group $drop
    }
  }
  close $file
  if {$number < 2} {
    error "ir test: $path has no voltages"
  }
  return [list {*}$worst $at_group]
}

set report [open $::env(REPORT) w]
puts $report "ir test: $::env(LABEL), $sram_master under test at $clock_mhz MHz, [format %.3f [expr {$macro_test * 1e3}]] mW\
  for each of $group_size at a time, sign-off power [format %.3f [expr {$function_total * 1e3}]] mW"
puts $report [format "%-10s %-5s %9s %7s %9s  %s" case rail "drop mV" "%" "macro mV" "worst point"]
# The worst point of the whole rail lies at a strong clock driver whatever bank is tested, so the worst bank
# is the one with the largest drop at the macros under test.
set failed 0
foreach rail {VDD VSS} {
  set worst_bank {}
  set worst_test 0.0
  foreach {case group} $cases {
    foreach name $group {
      set_pdnsim_inst_power -inst [[dict get $instances $name] getName] -power $macro_test
    }
    set path $work/[string map {{ } _ + _} $case]_$rail.csv
    analyze_power_grid -net $rail -voltage_file $path
    lassign [worst_point $path $rail $group] drop where x y at_group
    if {$group ne "" && $at_group < 0} {
      error "ir test: $path has no point of [join $group {, }]"
    }
    foreach name $group {
      set_pdnsim_inst_power -inst [[dict get $instances $name] getName] -power [dict get $power $name]
    }

    set percent [expr {100.0 * $drop / $supply}]
    set macro_text [expr {$at_group < 0 ? "-" : [format %.3f [expr {$at_group * 1e3}]]}]
    puts $report [format "%-10s %-5s %9.3f %7.4f %9s  %s (%s, %s)" $case $rail [expr {$drop * 1e3}] $percent \
      $macro_text [string map {\\ {}} $where] $x $y]
    if {$percent > $limit} {
      incr failed
    }
    if {$case ne "function"} {
      set worst_test [expr {max($worst_test, $drop)}]
      if {$worst_bank eq "" || $at_group > [lindex $worst_bank 1]} {
        set worst_bank [list $case $at_group]
      }
    }
  }
  puts $report [format "worst %s with the test: %.3f mV (%.4f%%), worst at the macro under test: %s, %.3f mV" $rail \
    [expr {$worst_test * 1e3}] [expr {100.0 * $worst_test / $supply}] [lindex $worst_bank 0] \
    [expr {[lindex $worst_bank 1] * 1e3}]]
}
if {$failed} {
  puts $report "ir test: FAIL, $failed cases over $limit% of the supply"
} else {
  puts $report "ir test: PASS, every case within $limit% of the supply"
}
close $report
if {$failed} {
  error "ir test: $failed cases over $limit% of the supply"
}
