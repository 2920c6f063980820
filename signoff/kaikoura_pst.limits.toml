kind = "block"
kit = "asap7"
cells = 50000

[[timing.clock]]
name = ["axi_clk*"]
modes = ["func"]
period_ns = 1.428
uncertainty_ns = [0.010, 0.021]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.010, 0.021]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.021]

[[timing.port]]
name = ["tp_*"]
modes = ["func"]
input_pct = [0, 65]
output_pct = [0, 65]

[[timing.port]]
name = ["core_*"]
modes = ["func"]
input_pct = [0, 55]
output_pct = [0, 55]

[[timing.port]]
name = ["dram_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_walk_cycles"
max = 15370

# outline at RTL freeze: 2 x 4 partitions, channels at most 12 um
[[goal]]
figure = "die_area_um2"
max = 241100
