# 850 MHz product

# Set the core clock period in ps, which every mode on clk and axi_clk derives from
set clk_period 1176
