include = "signoff/dorado_bf_eco1.limits.toml"
design = "build/eco1/src/design.json"
patience = 4
# axi_clk is divided from clk outside the block, with its rising edges on every second edge of clk
related_clocks = [["axi_clk", "clk"]]

# the changed layout, and the changed RTL synthesized again for equivalence
[files]
synth = "build/eco1/synth/dorado_bf.v"
def = "build/eco1/flow/final.def"
gds = "build/eco1/flow/final.gds"

# Only metal and via masks may change, and these layers keep the release's shapes exactly. The change
# draws on Metal1 to Metal3 with Via1 and Via2. Metal4 and Via3 lose the release wire of the wdata[0] net,
# whose pin into the ENABLE load path came down from Metal4 and which is routed again below it.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "metal-only change 1 joins three spare gates to the register slave with wiring on Metal1 to Metal3, and removes the release wire of one rerouted net from Metal4 and Via3"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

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


# what the change may differ in from the release
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the twelve nets whose pins change, and one neighbour that the router moved aside
[[goal]]
figure = "nets_rerouted"
max = 13

# hand-off views of release 1.1; pins and outline are frozen, so the abstract is the release's
[[rebuilt]]
committed = "views/dorado_bf.lef"
built = "build/eco1/views/dorado_bf.lef"

[[rebuilt]]
committed = "views/release_1.1/dorado_bf_slow.lib"
built = "build/eco1/views/dorado_bf_slow.lib"

[[rebuilt]]
committed = "views/release_1.1/dorado_bf_typ.lib"
built = "build/eco1/views/dorado_bf_typ.lib"

[[rebuilt]]
committed = "views/release_1.1/dorado_bf_fast.lib"
built = "build/eco1/views/dorado_bf_fast.lib"
