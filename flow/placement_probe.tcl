source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
set checkpoint 6_dplace.odb
source flow/open.tcl

set reports $flow_dir/reports
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $reports/6_probe.rpt w]

# bus lengths by SRAM pin group and on the channelizer and detector ports
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

set groups {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    regexp {^[A-Z]+_[A-Z]+} [[$iterm getMTerm] getName] group
    dict lappend groups $group [net_span $net]
  }
}
foreach prefix {chan det s_axi} {
  foreach bterm [$block getBTerms] {
    if {[string match ${prefix}_* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      dict lappend groups port_$prefix [net_span [$bterm getNet]]
    }
  }
}
puts $out [format "%-12s %6s %10s %10s %10s" group nets total_mm mean_um max_um]
dict for {group spans} $groups {
  set total [tcl::mathop::+ {*}$spans]
  puts $out [format "%-12s %6d %10.2f %10.1f %10.1f" $group [llength $spans] [expr {$total / 1e6}] \
    [expr {$total / double([llength $spans]) / $dbu}] [expr {[tcl::mathfunc::max {*}$spans] / double($dbu)}]]
}

# worst paths on the placed wires
close $out
estimate_parasitics -placement
report_worst_slack -max -digits 3 >> $reports/6_probe.rpt
report_tns -digits 3 >> $reports/6_probe.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {cap slew} -digits 3 > $reports/6_probe_setup.rpt

# The SRAM reads wait for the clock tree's lead, so the rest is judged without them as well.
set_false_path -from [get_pins u_ct.g_bank*.u_sram.u_macro/A_CLK]
set out [open $reports/6_probe.rpt a]
puts $out "without the SRAM reads:"
close $out
report_worst_slack -max -digits 3 >> $reports/6_probe.rpt
report_tns -digits 3 >> $reports/6_probe.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {cap slew} -digits 3 > $reports/6_probe_setup_logic.rpt

# congestion of a global route on the placed design
foreach {layer adjustment} $groute_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/6_probe_congestion.rpt -allow_congestion -verbose
