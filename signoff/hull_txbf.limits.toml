kind = "block"
kit = "ihp-sg13g2"
cells = 22000

[timing]
max_delay_ns = 7.4

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.407
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "tck"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.port]]
name = "pulse_*"
modes = ["func"]
output_ns = [0.0, 2.9]
load_ff = 20

[[timing.port]]
name = "trig"
modes = ["func"]
input_ns = [0.0, 3.6]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "line_*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_2"
load_ff = 20

[limits]
ir_drop_pct = 0.8

[power]
corner = "slow_1p08V_125C"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[goal]]
figure = "bench_cycles_per_code"
max = 2.0

[[goal]]
figure = "bench_trigger_latency_cycles"
max = 14

[[goal]]
figure = "bench_trigger_latency_spread_cycles"
max = 0

[[goal]]
figure = "die_area_um2"
max = 10200000
