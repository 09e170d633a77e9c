# Cayenne-RS ring stop (one tile, hardened once and placed eight times)
kind = "block"
kit = "asap7"
cells = 42000                     # twice the planned 21,000

[limits]
ir_drop_pct = 0.4                 # tile share of 3% at 1.25x peak power (2.4% at peak)

[power]
from_ns = "peak_start_ns"         # peak-load window printed by the workload
to_ns = "peak_end_ns"

[routing]
top_layer = "M5"
top_supply_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func", "capture"]
period_ns = 0.8889
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.027]

# Outline at RTL freeze: routed cell area 5,438 um2 at 58% utilization, with the core margin
[[goal]]
figure = "die_area_um2"
max = 9830.0
