# 950 MHz speed grade of the same block: the same layout, signed off at a 1.052 ns core period.
# The neighbours are timed at the same SS corner, so every port budget keeps its value in ns.
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 1.052
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func", "mbist"]
period_ns = 2.104
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = ["host_rd_valid", "host_rd_addr", "host_rd_tag", "host_rd_hit"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = ["fb_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.530]

[[timing.port]]
name = ["cpl_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.590]

[[timing.port]]
name = ["pf_valid", "pf_page", "pf_channel", "pf_priority"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.590]

[[timing.port]]
name = ["axi_aw*", "axi_w*", "axi_b*", "axi_ar*", "axi_r*"]
modes = ["func", "mbist"]
input_ns = [0.0, 1.060]
output_ns = [0.0, 1.060]

[[goal]]
figure = "bench_host_reads_per_cycle"
min = 1.0

[[goal]]
figure = "bench_prefetches_per_free_cycle"
min = 1.0

# The outline of the 850 MHz product; the grade does not grow it.
[[goal]]
figure = "die_area_um2"
max = 44430
