kind = "block"
kit = "ihp-sg13g2"
# ceiling: twice the planned 30,000 cells
cells = 60000

[limits]
# static drop per rail
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 5.0761
uncertainty_ns = [0.05, 0.15]

# APB clock, asynchronous to the core
[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.15]

# scan shift, both clocks
[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.15]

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
driver = "sg13g2_buf_4"
load_ff = 30.0

# workload run, phase without backpressure
[[goal]]
figure = "bench_showers_per_cycle"
min = 3.0

[[goal]]
figure = "bench_latency_cycles"
max = 12

# outline frozen at RTL freeze: core 1,250.40 x 1,500.66 um (final cell area
# 1,088,038 um2 at 58% utilization, 1.2 tall to 1 wide) and a die of the same
# shape around it, 1,258.08 x 1,508.22 um, within 0.5%
[[goal]]
figure = "die_area_um2"
min = 1887974
max = 1906949

[[goal]]
figure = "die_aspect"
value = "die_height_um / die_width_um"
min = 1.194
max = 1.206
