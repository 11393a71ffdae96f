kind = "block"
kit = "ihp-sg13g2"
cells = 36000

[timing]
max_delay_ns = 7.4

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.407
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[limits]
ir_drop_pct = 0.8

[power]
corner = "slow_1p08V_125C"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[decks]
density = true

[[goal]]
figure = "die_area_um2"
max = 2250000
