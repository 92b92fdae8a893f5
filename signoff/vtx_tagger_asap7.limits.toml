kind = "block"
kit = "asap7"
# ceiling: twice the planned 46,000 cells
cells = 92000

[limits]
# static drop per rail
ir_drop_pct = 2

[routing]
top_layer = "M6"
top_supply_layer = "M7"

# core clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.92293
uncertainty_ns = [0.008, 0.028]

# APB clock, asynchronous to the core
[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.028]

# scan shift, both clocks
[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# port budgets as shares of their clock's period
[[timing.port]]
name = ["m_tag_ready"]
modes = ["func", "shift"]
input_pct = [0, 35]

[[timing.port]]
name = ["s_shower_tready", "s_vertex_tready"]
modes = ["func", "shift"]
output_pct = [0, 35]

[[timing.port]]
name = ["s_shower_*"]
modes = ["func", "shift"]
input_pct = [0, 50]

[[timing.port]]
name = ["s_vertex_*"]
modes = ["func", "shift"]
input_pct = [0, 45]

[[timing.port]]
name = ["m_tag_*"]
modes = ["func", "shift"]
output_pct = [0, 40]

[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*"]
modes = ["func", "shift"]
input_pct = [0, 40]

[[timing.port]]
name = ["prdata*", "pready", "pslverr"]
modes = ["func", "shift"]
output_pct = [0, 40]

[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["func", "shift"]
input_pct = [0, 50]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "shift"]
output_pct = [0, 40]

# neighbouring block's driver and load
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

# workload run, phase without backpressure
[[goal]]
figure = "bench_showers_per_cycle"
min = 3.0

[[goal]]
figure = "bench_latency_cycles"
max = 12

# outline frozen at RTL freeze: core 104.814 x 125.82 um (final cell area
# 7,646 um2 at 58% utilization, 1.2 tall to 1 wide) and a die of the same
# shape around it, 109.134 x 130.96 um, within 0.5%
[[goal]]
figure = "die_area_um2"
min = 14221
max = 14364

[[goal]]
figure = "die_aspect"
value = "die_height_um / die_width_um"
min = 1.194
max = 1.206
