# Cayenne-RS ring top: eight tiles, 40 receive-buffer SRAMs, wrap hops, MBIST, TAP, APB
kind = "block"
kit = "asap7"
cells = 32000                     # twice the planned 16,000 of the top's own logic

[limits]
ir_drop_pct = 2.0                 # top share of 3% at 1.25x peak power (2.4% at peak)

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
from_ns = "peak_start_ns"         # peak-load window printed by the workload
to_ns = "peak_end_ns"
macro_mw.fakeregfile_64x64 = 1.0  # each 64x64 two-port SRAM

[[timing.clock]]
name = "core_clk"
modes = ["func", "capture", "mbist"]
period_ns = 0.8889
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "apb_clk"
modes = ["func", "shift", "capture", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "tap_tck"
modes = ["func", "shift", "capture", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.010, 0.027]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["stop*_inj_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.356]

[[timing.port]]
name = ["stop*_ej_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["apb_p*"]
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["tap_tms", "tap_tdi", "tap_tdo"]
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[goal]]
figure = "bench_link_gbps"        # FIGURE link_gbps from the peak-load workload
min = 288.0

# Outline at RTL freeze: tiles, SRAMs and top cells (90,140 um2) at 53% utilization, with the core margin
[[goal]]
figure = "die_area_um2"
max = 172100.0
