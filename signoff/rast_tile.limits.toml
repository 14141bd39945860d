# rast_tile: one pixel lane, hardened and placed 16 times in rast_top.
# Limits from the block's requirements. Port budgets of the partition are
# derived by the project from the top's timing and are not locked here.

kind = "block"
kit = "asap7"
cells = 48000                  # twice the planned 24,000 cells of one tile

[limits]
ir_drop_pct = 0.5              # the tile's share of the 2% static drop per rail

[routing]
top_layer = "M5"               # tiles route on M1 to M5
top_supply_layer = "M5"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0                # 1.0 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Outline, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 7653                     # 87.48 x 87.48 um, the square that gives 58% utilization on the routed tile
