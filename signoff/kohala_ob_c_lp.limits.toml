kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.5

[power]
macro_mw.fakeram7_128x64 = 2.0
# The workload run's traffic: the ring is loaded, with no order offered, until about 6,400 ns.
mode = "func"
from_ns = 7000.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# PORT BUDGETS
[[timing.port]]
name = ["ord_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["rpt_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["tob_*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# GOALS
[[goal]]
figure = "bench_max_report_latency_cycles"
max = 7

[[goal]]
figure = "bench_alternating_orders_per_cycle"
min = 1.0

[[goal]]
figure = "bench_same_instrument_orders_per_cycle"
min = 0.5

# OUTLINE
# The compact tile: a core of 206.928 by 129.6 um, about 1.6:1 at 60% starting utilization
[[goal]]
figure = "die_area_um2"
max = 28291

[[goal]]
figure = "die_width_um"
min = 211.24
max = 211.25

[[goal]]
figure = "die_height_um"
min = 133.91
max = 133.93

# LOGIC POWER IN TRAFFIC
# Recorded on every run; the bound is 90% of release 1.3's figure in the same window.
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
