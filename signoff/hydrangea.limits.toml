# hydrangea: targets of the specification for the chip level

kind = "block"
kit = "ihp-sg13g2"

# the planned size at three slices, corrected after the first synthesis from
# the 32,000 first estimated; sign-off's factor of 1.5 covers synthesis
# settings and stays within the frozen core
cells = 90000

# 2% per rail at 1.25 times the workload's power is 1.6% at its own power
[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# functional and BIST clocks; setup uncertainty is 3% of each period
[[timing.clock]]
name = ["clk_core"]
modes = ["func", "bist"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_host"]
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["host_credit_clk"]
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["clk_panel"]
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.60]

[[timing.clock]]
name = ["panel_clk"]
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.60]

# scan shift and capture clock
[[timing.clock]]
name = ["clk_scan"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.20]

# any other clock takes the largest functional uncertainty
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.60]

# host link, against the forwarded clocks at the pins
[[timing.port]]
name = ["host_data*", "host_valid"]
modes = ["func", "bist"]
input_ns = [0.0, 6.5]
against = "pin"

[[timing.port]]
name = ["host_credit"]
modes = ["func", "bist"]
output_ns = [0.0, 6.5]
against = "pin"
load_ff = 10000.0

# panel bus, 4.5 ns of each 10 ns bit time, into 10 pF
[[timing.port]]
name = ["panel_data*"]
modes = ["func", "bist"]
output_ns = [0.0, 4.5]
both_edges = true
against = "pin"
load_ff = 10000.0

[[timing.port]]
name = ["panel_de", "panel_hsync", "panel_vsync"]
modes = ["func", "bist"]
output_ns = [0.0, 4.5]
against = "pin"
load_ff = 10000.0

# reset, test and status pins, 50% of the 40 ns shift period in every mode
[[timing.port]]
name = ["rst_n", "test_mode", "scan_en", "bist_start", "status*"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
load_ff = 10000.0

# scan shift and capture through the shared host and panel pins
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
load_ff = 10000.0

# forwarded clock outputs and any other output
[[timing.port]]
name = ["*"]
modes = ["func", "bist"]
load_ff = 10000.0

# sustained decode rate of the workload run at three slices: 180 Mpixel/s,
# measured at the panel pins, where the 20 ns panel clock makes the shortest
# line that three engines can fill 427 cycles (179.86 Mpixel/s)
[[goal]]
figure = "bench_pixel_rate_mps"
min = 179.8

# outline fixed at RTL freeze by 52% utilization: a 3,230 um square die
[[goal]]
figure = "die_area_um2"
max = 10432900.0
