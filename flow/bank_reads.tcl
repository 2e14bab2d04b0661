source flow/settings.tcl
source flow/corner_libs.tcl

foreach lib [dict get $corner_libs slow] {
  read_liberty $lib
}
read_db $::env(FLOW_DIR)/final.odb
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]

# worst read of each bank into its output registers, and worst path into its SRAM inputs
set out [open $::env(BANK_READS) w]
puts $out [format "%-5s %12s %12s" bank read_slack input_slack]
set bank 0
while {[[ord::get_db_block] findInst "u_ct.g_bank\\\[$bank\\\].u_sram.u_macro"] ne "NULL"} {
  set macro "u_ct.g_bank\\\[$bank\\\].u_sram.u_macro"
  set read [get_property [lindex [find_timing_paths -from [get_pins $macro/A_CLK] -path_delay max] 0] slack]
  set inputs [get_pins -quiet [list $macro/A_ADDR* $macro/A_DIN* $macro/A_BM* $macro/A_MEN $macro/A_WEN $macro/A_REN]]
  set input [get_property [lindex [find_timing_paths -to $inputs -path_delay max] 0] slack]
  puts $out [format "%-5d %12.4f %12.4f" $bank $read $input]
  incr bank
}
close $out
if {$bank == 0} {
  error "bank reads: no SRAM found"
}
