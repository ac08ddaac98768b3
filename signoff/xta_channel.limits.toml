kind = "block"
kit = "ihp-sg13g2"
cells = 50000

[limits]
ir_drop_pct = 0.8

[power]
from_ns = "full_load_start_ns"
to_ns = "full_load_end_ns"

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.8125
uncertainty_ns = [0.05, 0.2344]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[goal]]
figure = "die_area_um2"
max = 1400000
