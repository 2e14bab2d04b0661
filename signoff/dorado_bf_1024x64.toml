include = "signoff/dorado_bf_1024x64.limits.toml"
design = "design_1024x64.json"
patience = 4
# axi_clk is divided from clk outside the block, with its rising edges on every second edge of clk
related_clocks = [["axi_clk", "clk"]]

# The power figure is taken while both passes run at the sustained rate, from the first output beat that the
# detector accepts (cycle 33,097, 245,178.872 ns) to the last input beat that the block accepts (cycle 163,623,
# 1,212,115.480 ns) of the workload run at 7.407 ns, as tests/power/window_probe.sv finds them in the testbench.
[power]
from_ns = 245178.872
to_ns = 1212115.480

# The chip fills its metal over the block after hand-off. make fill-margin measured that fill at 124 ps of
# setup slack at the slow corner on release 5.0's layout, where it slowed the lane multipliers' operand
# buffers, at 12 ps on release 6.0's, whose worst paths are others, and at 67 ps on the layout with the SRAM
# branch's repeater. The block keeps release 5.0's 0.13 ns of setup slack at 135 MHz for it.
[[goal]]
figure = "setup_slack_ns"
min = 0.13

[files]
synth = "build/synth_1024x64/dorado_bf.v"
def = "build/flow_1024x64/final.def"
gds = "build/flow_1024x64/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/clocks_135.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the scan port gates are inserted after the floorplan and the first global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between the axi_clk and clk trees"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[3]"]
reason = "no register has bits 31 to 19, so those data bits and the top byte's strobe are not read"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axi_rst_n"]
to = ["u_regs.u_core_rst_sync.*", "u_cfg.u_axi_rst_sync.*"]
modes = ["func"]
reason = "each reset pin also reaches the other domain as a reset request through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "each reset pin is asserted asynchronously and released through a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so in shift the reset pins drive the clears directly and are held inactive by the tester"

[decks]
extra_rules = false

# the memory derivative's hand-off views for the chip top
[[rebuilt]]
committed = "views/1024x64/dorado_bf.lef"
built = "build/views_1024x64/dorado_bf.lef"

[[rebuilt]]
committed = "views/1024x64/dorado_bf_slow.lib"
built = "build/views_1024x64/dorado_bf_slow.lib"

[[rebuilt]]
committed = "views/1024x64/dorado_bf_typ.lib"
built = "build/views_1024x64/dorado_bf_typ.lib"

[[rebuilt]]
committed = "views/1024x64/dorado_bf_fast.lib"
built = "build/views_1024x64/dorado_bf_fast.lib"

[[rebuilt]]
committed = "views/1024x64/dorado_bf_shift_slow.lib"
built = "build/views_1024x64/dorado_bf_shift_slow.lib"

[[rebuilt]]
committed = "views/1024x64/dorado_bf_shift_typ.lib"
built = "build/views_1024x64/dorado_bf_shift_typ.lib"

[[rebuilt]]
committed = "views/1024x64/dorado_bf_shift_fast.lib"
built = "build/views_1024x64/dorado_bf_shift_fast.lib"
