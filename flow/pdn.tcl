source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $flow_dir/2_scan_swap.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# the channel between the macro rows, from the macros themselves
set channel_low 0
set channel_high [[$block getDieArea] yMax]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] <= $middle} {
    set channel_low [expr {max($channel_low, [$box yMax])}]
  } else {
    set channel_high [expr {min($channel_high, [$box yMin])}]
  }
}
set channel_middle [expr {double($channel_low + $channel_high) / 2 / $dbu}]

# With a single macro row the trunk runs along the south band below the macros' pins.
if {$layout eq "1024x64" && $macro_arrangement eq "row"} {
  set channel_middle [expr {double($channel_high) / $dbu - $trunk_offset}]
}

# The compact layout has a channel round each pair of macro rows. The Metal5 pitch is stretched so
# that both channel middles fall half a pitch from a strap pair.
if {$layout eq "compact"} {
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
      set box [$inst getBBox]
      lappend rows [list [$box yMin] [$box yMax]]
    }
  }
  set rows [lsort -unique -integer -index 0 $rows]
  set middles {}
  foreach lower [lrange $rows 0 end-1] upper [lrange $rows 1 end] {
    if {[lindex $upper 0] - [lindex $lower 1] > 2 * $macro_halo * $dbu} {
      lappend middles [expr {double([lindex $lower 1] + [lindex $upper 0]) / 2 / $dbu}]
    }
  }
  if {[llength $middles] != 2} {
    error "pdn: expected two channels, found [llength $middles]"
  }
  set channel_middle [lindex $middles 0]
  set distance [expr {[lindex $middles 1] - [lindex $middles 0]}]
  # the pitch stays a whole number of rows, so that every strap stays between two rails
  set row_pitch [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
  set m5_pitch [expr {$row_pitch * round($distance / round($distance / $m5_pitch) / $row_pitch)}]
  puts [format "pdn: channels at %.2f and %.2f um, Metal5 pitch %.2f um" {*}$middles $m5_pitch]
}

# core grid, fed from its TopMetal1 straps
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins

# Metal5 pairs sit half a pitch from the channel middle, so that the clock trunk and read buses
# along the channel keep Metal5 to themselves. Each strap lies between two rails, because a strap
# over a rail would cut the via stack from that rail up to TopMetal1.
set site [[lindex [$block getRows] 0] getSite]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_low [expr {double([$core yMin]) / $dbu}]
set target [expr {$channel_middle + $m5_pitch / 2 - $core_low}]
set strap_middle [expr {$row_height / 2 + round(($target - $row_height / 2) / $row_height) * $row_height}]
# the grid generator places a strap's centre at the offset
set m5_offset [expr {fmod($strap_middle, $m5_pitch)}]
set pair_spacing [expr {$row_height - $m5_width}]
add_pdn_stripe -grid core -layer Metal5 -width $m5_width -pitch $m5_pitch -spacing $pair_spacing -offset $m5_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset $tm1_offset
# This connect adds no via, since no rail crosses a Metal5 strap. Without it pdngen takes the rails
# beside each strap for an open channel and stops.
add_pdn_connect -grid core -layers {Metal1 Metal5}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# macro grid, Metal5 across the Metal4 supply pins
define_pdn_grid -name sram -macro -cells $sram_master -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width $macro_m5_width -pitch $macro_m5_pitch -offset $macro_m5_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $flow_dir/3_pdn.odb
