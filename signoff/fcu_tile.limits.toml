kind = "block"
kit = "asap7"
cells = 42000

[limits]
ir_drop_pct = 0.5

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw = { fakeram7_64x28 = 1.5 }

[[goal]]
figure = "die_area_um2"
max = 8170
