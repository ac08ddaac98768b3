kind = "block"
kit = "ihp-sg13g2"
cells = 40000

[limits]
ir_drop_pct = 0.8

[power]
from_ns = "full_load_start_ns"
to_ns = "full_load_end_ns"

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.8125
uncertainty_ns = [0.05, 0.2344]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20.0

[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 3.5]
against = "mean"

[[timing.port]]
name = "pulse_*"
modes = ["func"]
output_ns = [0.0, 3.1]
against = "mean"

[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
against = "mean"

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
against = "mean"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
against = "mean"

[[goal]]
figure = "bench_transform_cycles"
max = 5700

[[goal]]
figure = "die_area_um2"
max = 7000000
