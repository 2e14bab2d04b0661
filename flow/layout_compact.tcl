# floorplan
# the compact sonar head's slot for the block
set die_slot_width 2487.36
set die_slot_height 1243.62
# Two columns of four banks, each pair of rows facing a channel. east puts both columns against the
# core's east edge with the logic west of them, split puts one column on each edge with the logic
# between them, and strip moves the west column in by the registers' strip, which then lies along the
# west pins.
# The environment may name another arrangement for a trial folder. The checks read the settings line by line,
# so the override stays on one line and the default is the arrangement they hold.
set macro_arrangement strip
if {[info exists ::env(MACRO_ARRANGEMENT)]} {set macro_arrangement $::env(MACRO_ARRANGEMENT)}
set column_gap 80.0
set channel_height 100.0
# The two middle rows stand back to back. Their wells need the kit's 1.8 um of PWell between them (rule NW.b1),
# which the 1.44 um left by the row grid broke at 520 places.
set back_to_back_gap 5.0

# placement
set unit_bands {
  u_ingest north u_az north u_ct channel u_ct.u_memtest south u_el south u_out south
  u_regs west u_cfg west u_core_rst_sync west u_axi_rst_sync west u_axi_clk_mux west
}
set west_strip 200.0
set free_strip 120.0

# clock tree
# clk columns at shares of the logic region's width, the axi_clk column beside the registers' strip
set column_shares {0.03 0.35 0.65 0.97}
set axi_column_offset 100.0
# The axi_clk column stands 870 um from the pins, against 240 um in the wide layout, and its line along the
# channel takes the delay of four of the wide layout's eight chain stages. Two stages left axi_clk 0.201 ns
# ahead of clk at the slow corner on the routed layout, about 95 ps a stage.
set axi_chain_stages 4
# With the registers' strip on the west edge its clk column and the axi_clk column stand in the strip, as the
# wide layout's west columns do. The wide layout's 8 chain stages left axi_clk 0.260 ns behind clk at the
# slow corner on the routed layout, so the chain has 5.
if {$macro_arrangement eq "strip"} {
  # 230 um of strip take the registers' 151,700 um2 at global placement at 54%, under the placement density
  set west_strip 230.0
  set strip_column_x 50.0
  set axi_column_x 200.0
  set axi_chain_stages 5
}
