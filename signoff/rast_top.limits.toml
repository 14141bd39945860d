# rast_top: the rasterizer's top level with 16 rast_tile instances.
# Limits from the block's requirements.

kind = "block"
kit = "asap7"
cells = 40000                  # twice the planned 20,000 cells of top logic

[limits]
ir_drop_pct = 1.5              # the top's share of the 2% static drop per rail

[routing]
top_layer = "M7"               # top signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry the supply mesh

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0                # 1.0 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 5.0                # APB at 200 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# Port budgets in the functional mode
[[timing.port]]
name = ["tri_*"]
modes = ["func"]
input_ns = [0.0, 0.45]         # triangle valid and data
output_ns = [0.0, 0.45]        # ready

[[timing.port]]
name = ["cov_*"]
modes = ["func"]
input_ns = [0.0, 0.35]         # credit return
output_ns = [0.0, 0.35]        # coverage valid and data

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput and latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_min_px_per_cycle"
min = 16                       # 16 pixels per cycle on hulls of eight or more non-empty stamps

[[goal]]
figure = "bench_max_latency_cycles"
max = 24                       # stamp issue to coverage output

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0                        # the same latency for every stamp

# Outline, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 256050                   # bounding rectangle of the L, 656.93 x 389.76 um, from the tile pitch and the logic band
