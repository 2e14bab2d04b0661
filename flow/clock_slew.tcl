source flow/settings.tcl
source flow/corner_libs.tcl
set flow_dir $::env(FLOW_DIR)
set checkpoint $::env(CHECKPOINT)
set limit $::env(SLEW_LIMIT)

foreach lib [dict get $corner_libs typ] {
  read_liberty $lib
}
read_db $flow_dir/$checkpoint
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]

# wires from global routing where the checkpoint has it, else from placement
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  set source "extracted $::env(SPEF)"
} elseif {[catch {estimate_parasitics -global_routing}]} {
  estimate_parasitics -placement
  set source "estimated from placement"
} else {
  set source "estimated from global routing"
}

# worst clock transition at each kind of clock sink, typical corner
set block [ord::get_db_block]
set worst {}
set over 0
set count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst getMaster] eq "NULL" || [[$inst getMaster] isBlock]} {
    set kind macro
  } elseif {[string match sg13g2_slgcp* $master]} {
    set kind gate
  } elseif {[regexp {^sg13g2_(s?dfr|dll)} $master]} {
    set kind register
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [[$iterm getMTerm] getName]
    if {![$iterm isClocked] && $mterm ni {CLK A_CLK GATE_N}} {
      continue
    }
    if {$kind eq "gate" && $mterm ne "CLK"} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins [$inst getName]/$mterm]
    set slew [expr {[get_property $pin slew_max] * 1000.0}]
    if {$kind eq "register"} {
      incr count
      if {$slew > $limit} {
        incr over
      }
    }
    if {![dict exists $worst $kind] || $slew > [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $slew [$inst getName]]
    }
  }
}
if {!$count} {
  error "clock slew: no register clock pin found"
}

set out [open $::env(REPORT) w]
puts $out "clock transition at the typical corner, $checkpoint, wires $source"
dict for {kind entry} $worst {
  puts $out [format "%-9s worst %6.1f ps at %s" $kind {*}$entry]
}
puts $out "registers: $count clock pins, $over over $limit ps"
close $out
puts "clock slew: [lindex [dict get $worst register] 0] ps worst at $count register clock pins, $over over $limit ps"
