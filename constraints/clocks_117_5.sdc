# The 117.5 MHz speed grade's clock periods, the only place where they are set. Functional mode reads this
# file and then constraints/func.sdc, which takes every other figure from the clocks created here.
# axi_clk is clk divided by two outside the block.
create_clock -name clk -period 8.51 [get_ports clk]
create_clock -name axi_clk -period 17.02 [get_ports axi_clk]
