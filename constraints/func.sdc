source /opt/signoff/sdc.tcl

# clocks, created with the speed grade's periods by constraints/clocks_135.sdc or constraints/clocks_117_5.sdc
foreach clock {clk axi_clk} {
  if {[llength [get_clocks -quiet $clock]] != 1} {
    error "func.sdc: clock $clock is not created; read the speed grade's clock file first"
  }
}
set clk_period [get_property [get_clocks clk] period]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -setup 0.5 [get_clocks axi_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk axi_clk}]

# axi_clk is divided from clk outside the block and its pin may sit 0.2 ns early or late against clk.
# Every path between the two is timed in one core cycle, with that skew added to the capture clock's margins.
set_clock_uncertainty -setup 0.7 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 0.46 -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 0.25 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 0.25 -from [get_clocks axi_clk] -to [get_clocks clk]

# functional mode holds scan off, so the clock mux passes axi_clk and the reset synchronizers are in use
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# clock mux
set clock_mux [get_cells -hierarchical -filter "ref_name =~ sg13g2_mux2*" *u_axi_clk_mux*]
if {[llength $clock_mux] != 1} {
  error "expected one clock mux cell, found [llength $clock_mux]"
}
# The timer does not prune the clock mux by its held select, so clk would also clock the AXI slave.
# Functional mode cuts the mux's scan input, the path that scan_mode = 0 deselects.
set_disable_timing -from A1 -to X $clock_mux

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

source build/grade/grade.tcl

# channelizer
set at_clk [at_mean_arrival clk]
set_input_delay {*}$at_clk -max 3.4 [get_ports {chan_valid chan_row* chan_bin* chan_i* chan_q*}]
set_input_delay {*}$at_clk -min 0.0 [get_ports {chan_valid chan_row* chan_bin* chan_i* chan_q*}]
set_output_delay {*}$at_clk -max 3.4 [get_ports chan_ready]
set_output_delay {*}$at_clk -min 0.0 [get_ports chan_ready]

# detector
set_input_delay {*}$at_clk -max 3.8 [get_ports det_ready]
set_input_delay {*}$at_clk -min 0.0 [get_ports det_ready]
set_output_delay {*}$at_clk -max 3.8 [get_ports {det_valid det_beam* det_bin* det_i* det_q*}]
set_output_delay {*}$at_clk -min 0.0 [get_ports {det_valid det_beam* det_bin* det_i* det_q*}]

# register access
set at_axi_clk [at_mean_arrival axi_clk]
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_input_delay {*}$at_axi_clk -max 9.4 $axi_inputs
set_input_delay {*}$at_axi_clk -min 0.0 $axi_inputs
set_output_delay {*}$at_axi_clk -max 9.4 $axi_outputs
set_output_delay {*}$at_axi_clk -min 0.0 $axi_outputs

# scan ports are constant here, since scan_in and scan_out are gated by scan_en
set_input_delay {*}$at_clk -max 9.4 [get_ports {scan_en scan_mode scan_in*}]
set_input_delay {*}$at_clk -min 0.0 [get_ports {scan_en scan_mode scan_in*}]
set_output_delay {*}$at_clk -max 9.4 [get_ports scan_out*]
set_output_delay {*}$at_clk -min 0.0 [get_ports scan_out*]

# resets
set_input_delay {*}$at_clk -max 9.4 [get_ports rst_n]
set_input_delay {*}$at_clk -min 0.0 [get_ports rst_n]
set_input_delay {*}$at_axi_clk -max 9.4 [get_ports axi_rst_n]
set_input_delay {*}$at_axi_clk -min 0.0 [get_ports axi_rst_n]

# Each reset pin is asynchronous to both clocks and reaches only the clear of its own synchronizer and the
# two-flop reset request into the other domain. Bound it to its pin budget plus one core cycle, far inside
# the minimum reset length of 16 core cycles.
set_max_delay -ignore_clock_latency [expr {9.4 + $clk_period}] -from [get_ports {rst_n axi_rst_n}]
# a two-flop synchronizer takes each reset edge, so the hold side of these paths is not checked
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
