# the memory derivative: four single-port 1024x64 SRAMs, two banks for each buffer
set sram_master RM_IHPSG13_1P_1024x64_c2_bm_bist
set sram_lef $platform/lef/$sram_master.lef
set slow_libs [list \
  $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $sram_views/${sram_master}_slow_1p08V_125C.lib]
set fast_libs [list \
  $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $sram_views/${sram_master}_fast_1p32V_m55C.lib]
set sram_banks 4

# floorplan
# A 4:1 outline of its own: 241 rows, a core of 7738 sites, margins of 10.08 um west, 10.32 um east and
# 11.34 um north and south.
set die_slot_width 3734.64
set die_slot_height 933.66
set core_margin_east 10.32
# row puts the four macros in one row across the core, pins facing the south band, with the registers'
# strip west of them; ends puts two macros at each end of the core round a channel, with the passes
# between the columns. The environment may name another arrangement for a trial folder. The checks read
# the settings line by line, so the override stays on one line and the default is the arrangement they hold.
set macro_arrangement row
if {[info exists ::env(MACRO_ARRANGEMENT)]} {set macro_arrangement $::env(MACRO_ARRANGEMENT)}
set column_gap 40.0
set channel_height 100.0
set west_strip 230.0
# the row's share of the height left beside it that lies south of it
set south_share 0.55
# the clock trunk's line in the south band, below the macro row's pins
set trunk_offset 60.0
set trunk_strip 100.0

# placement
# With one macro row the corner turn stands with the elevation pass at the macros' pins.
if {$macro_arrangement eq "row"} {
  set unit_bands {
    u_ingest north u_az north u_ct south u_el south u_out south
    u_regs west u_cfg west u_core_rst_sync west u_axi_rst_sync west u_axi_clk_mux west
  }
}
set free_strip 120.0

# clock tree
# Each bank's read needs 1.44 to 1.62 ns of SRAM clock lead at the slow corner for the fill goal, and make
# check-clocks holds the lead to 1.72 ns or more. A stage adds about 95 ps. With the SRAM branch's repeater,
# which gives every bank nearly the same clock, nine stages left 1.60 to 1.63 ns of lead, so the registers'
# chain has eleven stages. The axi_clk chain keeps 15, which left it 90 ps behind clk with nine, since a
# sixteenth stage's line meets the trunk.
set trunk_delay_stages 11
set axi_chain_stages 15
# The axi_clk column stands east of its longer chain, and the registers' chain east of that column.
set axi_column_x 300
set trunk_delay_offset 360
set west_column_x 150

# routing
# A delay cell adds up to 0.25 ns at the fast corner, so one comes off a late path only where the routed hold
# slack through it exceeds that and the ECO's hold margin.
set eco_delay_reach 0.35
