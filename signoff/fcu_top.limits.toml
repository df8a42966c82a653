kind = "block"
kit = "asap7"
cells = 20000

[limits]
ir_drop_pct = 2.5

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
optional = true

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "depth_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "rx_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "lookup_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "result_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "bcast_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "ring_in_*"
modes = ["func", "shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func", "shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_refresh_cycles"
max = 128

[[goal]]
figure = "bench_lookup_interval_cycles"
max = 1.0

[[goal]]
figure = "bench_update_interval_cycles"
max = 1.0

[[goal]]
figure = "bench_level_write_cycles"
max = 10
