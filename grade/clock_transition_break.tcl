source flow/settings.tcl
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(CLOCK_TRANSITION_DB)
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]

# the clock buffer with the longest output wire
set block [ord::get_db_block]
set chosen {}
set longest 0
foreach pin [get_pins -hierarchical */X] {
  set cell [get_cells -of_objects $pin]
  if {![sta::is_clock $pin] || ![get_property [get_lib_cells -of_objects $cell] is_buffer]} {
    continue
  }
  set wire [[[sta::sta_to_db_pin $pin] getNet] getWire]
  if {$wire ne "NULL" && [$wire getLength] > $longest} {
    set longest [$wire getLength]
    set chosen $pin
  }
}
if {$chosen eq ""} {
  error "clock transition break: no clock buffer found"
}

# the library's weakest buffer in its place, on the same routed net
set inst [[sta::sta_to_db_pin $chosen] getInst]
set master [$inst getMaster]
# the tree's cells are marked dont_touch, which refuses the swap
$inst setDoNotTouch 0
$inst swapMaster [[ord::get_db] findMaster sg13g2_buf_1]
puts "clock transition break: [$inst getName] from [$master getName] to sg13g2_buf_1,\
  [format %.1f [expr {$longest / double([$block getDbUnitsPerMicron])}]] um of output wire"
write_db $::env(CLOCK_TRANSITION_OUT)
set out [open $::env(CLOCK_TRANSITION_EXPECT) w]
puts $out [get_full_name $chosen]
close $out
