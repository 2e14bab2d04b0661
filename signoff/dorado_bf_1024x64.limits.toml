kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
ir_drop_pct = 2

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_slew_ns = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.407
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 14.814
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.port]]
name = "chan_*"
modes = ["func", "shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "det_*"
modes = ["func", "shift"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = ["s_axi_*", "scan_*", "rst_n", "axi_rst_n"]
modes = ["func", "shift"]
input_ns = [0.0, 9.4]
output_ns = [0.0, 9.4]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 15

[[goal]]
figure = "bench_snapshot_cycles"
max = 32768

# four 1024x64 banks: 4:1 outline at 52% starting utilization of the estimated netlist, 3734.64 x 933.66 um (241 rows)
[[goal]]
figure = "die_area_um2"
min = 3486500
max = 3487300

# energy a snapshot keeps at least half of release 2.0's saving against release 1.1:
# 41.473 mW x 135/117.5 x (1 - 0.1251/2) in the running window of the workload
[[goal]]
figure = "power_mw"
max = 44.67
