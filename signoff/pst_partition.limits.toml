kind = "block"
kit = "asap7"
cells = 70000

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.010, 0.021]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.021]

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 1.2

# outline at RTL freeze: 62% starting utilization, 1:1.5 tall
[[goal]]
figure = "die_area_um2"
max = 22600
