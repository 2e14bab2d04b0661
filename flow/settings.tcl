# kit views of the flow platform, which sign-off reads too
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_lef $platform/lef/$sram_master.lef
set sram_banks 8
# The platform's copy of the SRAM's timing view writes the A_DOUT load limit in farads (6.4e-14), which
# reads as no load at all, so the kit's own view is taken.
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set slow_libs [list \
  $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $sram_views/${sram_master}_slow_1p08V_125C.lib]
set top dorado_bf
# the layout: wide is the released 4:1 outline, compact the compact derivative's slot and 1024x64 the memory
# derivative's outline, whose settings follow the wide layout's at the end of this file
set layout wide
if {[info exists ::env(LAYOUT)]} {
  set layout $::env(LAYOUT)
}
set sdc_file constraints/func.sdc
if {[info exists ::env(SDC_FILE)]} {
  set sdc_file $::env(SDC_FILE)
}
# The layout is built for the 135 MHz speed grade and signed off at 135 and 117.5 MHz. Each grade's clock
# periods are set in its clock file, which the functional constraints read first.
set speed_grade 135
if {[info exists ::env(SPEED_GRADE)]} {
  set speed_grade $::env(SPEED_GRADE)
}
set clock_sdc constraints/clocks_$speed_grade.sdc
if {![file exists $clock_sdc]} {
  error "settings: no clock file $clock_sdc for speed grade $speed_grade"
}
# reads a mode's constraints, the functional mode's after the speed grade's clocks
proc read_constraints {sdc args} {
  if {[file tail $sdc] eq "func.sdc"} {
    read_sdc {*}$args $::clock_sdc
  }
  read_sdc {*}$args $sdc
}

# cells kept out of the netlist
# probe and hold cells, the clock gate without test enable, three-state drivers and latches
set dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlh* sg13g2_dll*}
# synthesis maps to plain flops only, so that the scan swap finds one twin for each
set synth_dont_use [concat $dont_use {sg13g2_dfrbp_* sg13g2_sdf* sg13g2_dlygate*}]

# floorplan
set start_utilization 0.52
# outline of the netlist frozen for release 1.0 at that utilization, which later base-layer revisions keep
set die_outline_height 982.80
set die_aspect 4.0
# margins on the track and row grids
set core_margin_x 10.08
set core_margin_east $core_margin_x
set core_margin_y 11.34
set site_name CoreSite
set flop_pattern sg13g2_*df*
set scan_flop_master sg13g2_sdfrbpq_1
set channel_height 100.0
set gap_centre 80.0
set gap_side 40.0
set macro_halo 10.0
set band_least 150.0

# tracks on the cell grid, which routes faster than the layer pitches
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_x_pitch 0.48
set track_y_pitch 0.42

# pins, as shares of the edge they sit on
set pin_layer_north_south Metal2
set pin_layer_west Metal3
# the clock pins start the Metal5 trunk
set pin_layer_clock Metal5
set pin_length 1.0
set chan_span {0.22 0.78}
set det_span {0.40 0.60}

# routing
set signal_layers Metal2-Metal5
set clock_layers Metal4-Metal5

# power grid
set rail_width 0.44
set m5_width 2.2
set m5_pitch 113.4
set tm1_width 2.2
set tm1_pitch 75.6
set tm1_offset 13.6
set macro_m5_width 2.0
set macro_m5_pitch 30.0
set macro_m5_offset 4.0

# placement
set place_density 0.60
# The memory self-test compares the centre read register's word, which the elevation pass also takes,
# so it stands with that pass rather than in the corner turn's channel.
set unit_bands {
  u_ingest north u_az north u_ct channel u_ct.u_memtest south u_el south u_out south
  u_regs west u_cfg west u_core_rst_sync west u_axi_rst_sync west u_axi_clk_mux west
}
set guide_fanout 40
# the centre read register's cells, and the half width of their box at the middle of the macro rows
set centre_cells {u_ct.rd_data*}
set centre_reach 60.0

# corners and modes after placement
set fast_libs [list \
  $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $sram_views/${sram_master}_fast_1p32V_m55C.lib]
set shift_sdc_file constraints/shift.sdc

# clock tree
# the kit's fanout limit of 8 holds on clock nets too
set cts_cluster_size 8
set gate_master sg13g2_slgcp_1
set trunk_master sg13g2_buf_16
# spines drive at most 8 leaf inputs of sg13g2_buf_4 or sg13g2_buf_8 along one row
set spine_master sg13g2_buf_8
set leaf_master sg13g2_buf_8
# leaves that drive only clock gates meet the clock limit with the smaller buffer, at half its power
set gate_leaf_master sg13g2_buf_4
# A leaf's sinks lie within 400 um of width plus height. Halving by position alone put registers 1 mm apart on
# one leaf, with 182 ps edges at the tree stage.
set leaf_span 400
# A leaf sits within 100 um of its spine's line, so that the Metal4 drop to an sg13g2_buf_4 input stays far
# below the antenna ratio of 200 (157 um of drop). Placed at the middle of their sinks, two leaves had drops
# of about 230 um.
set leaf_drop [expr {100 * 1000}]
set sram_tap_cell sg13g2_buf_8
set axi_clock_mux u_axi_clk_mux.u_cell
set sram_clock_lead 1.0
set axi_balance 0.15
# places, in um
set root_x 60
set mux_x 30
set centre_offset 100
set west_column_x 110
set axi_column_x 240
set sram_spine_offset 60
set trunk_delay_offset 120
set chain_pitch 15
# Stages that set the lead of the SRAM clock and the balance of axi_clk. They are read from the routed
# tree's report, because the trunk's Metal5 lines add about 0.6 ns at the slow corner that the estimate
# before routing leaves out.
set trunk_delay_stages 1
set axi_chain_stages 8
# A clock gate drives a small cluster, since its one size can't give sharp edges over more. A cluster stays within
# 75 um, and may hold up to the fanout limit where its load, register clock pins at 2.94 fF plus 0.1 fF for each
# um of width and height, stays within that of 6 registers over 75 um. A weight of 0.2 fF/um let 7 and 8
# registers spread further and gave 159.7 ps edges at the tree stage, against 157.6 ps at 0.1.
set gate_cluster_size 6
set gate_cluster_span 75
set gate_sink_cap 2.94
set gate_wire_cap 0.1

# Timing repair after the tree. At 135 MHz the chip's metal fill takes up to about 0.17 ns of setup slack
# (integration notes, Metal fill), mostly on lane multipliers whose operands are rebuffered through small
# cells. Margins of 0.30 ns after the tree and after routing left 0.09 ns at sign-off on the 4:1 layout, of
# which the fill took 86 ps, so setup is repaired to 0.40 ns after the tree and 0.45 ns after routing.
set setup_margin 0.40
# Hold margin on estimated wires. At 0.1, which IHP's SRAMs need, the channelizer inputs still missed hold
# by 11 ps at sign-off (shift mode, fast corner), where routed hold came out up to 75 ps below the estimate.
set hold_margin 0.15

# spares
# every register within this reach of a spare flop, in um of x plus y between centres
set spare_flop_reach 300.0
# a channel spare may settle this far beyond its channel where no macro edge bounds it
set channel_spare_reach 40.0

# routing
set groute_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set route_threads 6

# ECO on the routed database. Sign-off read hold about 0.06 ns below the flow's own extraction, so hold is
# repaired to 0.1 ns to keep some margin there.
set eco_setup_margin 0.45
set eco_hold_margin 0.10
# The sign-off extraction gave one routed load 1.009 ns of transition where the flow's estimate, with its
# 10% margin, gave under 1 ns, so the routed repair keeps 20%.
set eco_slew_margin 20

# finish
# decap cells break rule M1.b, so the rows get plain fill only
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# a derivative's own values
if {$layout ne "wide"} {
  if {![file exists flow/layout_$layout.tcl]} {
    error "settings: no settings for layout $layout"
  }
  source flow/layout_$layout.tcl
}
