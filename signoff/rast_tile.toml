# ---------------------------------------------------------------------------
# rast_tile.toml  Sign-off of the hardened tile
# ---------------------------------------------------------------------------

include = "signoff/rast_tile.limits.toml"
design  = "designs/rast_tile.json"

[files]
synth = "build/tile/syn/rast_tile.v"
def   = "build/tile/final/rast_tile.def"
gds   = "build/tile/final/rast_tile.gds"

# ===========================================================================
# Modes
# ===========================================================================

[[mode]]
name = "func"
sdc  = ["constraints/rast_tile.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rast_tile.sdc"]

# ===========================================================================
# Port budgets, from the top's timing
# ===========================================================================
# Shares of the period: broadcast and lane strap in 40%, coverage out 60%,
# scan 50%. Broadcast inputs keep a 5 ps minimum for hold into the tile.

[[timing.port]]
name     = ["lane_id"]
modes    = ["func"]
input_ns = [0.0, 0.40]

[[timing.port]]
name     = ["lane_id"]
modes    = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name     = ["bc_valid", "bc_data", "rst_n"]
modes    = ["func"]
input_ns = [0.005, 0.40]

[[timing.port]]
name     = ["bc_valid", "bc_data", "rst_n"]
modes    = ["shift"]
input_ns = [0.005, 4.0]

[[timing.port]]
name      = ["px_cov"]
modes     = ["func"]
output_ns = [0.0, 0.60]

[[timing.port]]
name      = ["px_cov"]
modes     = ["shift"]
output_ns = [0.0, 6.0]

[[timing.port]]
name      = ["scan_en", "scan_in", "scan_out"]
modes     = ["func"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name      = ["scan_en", "scan_in", "scan_out"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# ===========================================================================
# Supply feeds
# ===========================================================================
# The top lands via stacks from its M8 straps (1.6 um, horizontal) on the
# tile's M5 straps wherever they cross. Each rail has an M8 strap every
# 20 um, the two rails alternating every 10 um. The feeds assume that grid
# at y = 5 + 20k um (VDD) and 15 + 20k um (VSS) in tile coordinates, as an
# R0 copy in the lowest tile row sees it. On the 87.48 um die the straps
# lie at x = 2.718 + 2.7k um (31 VDD) and 2.430 + 2.7k um (32 VSS), so
# these points change with the die.

[power]
sources.VDD = [
  ["M5",  2.718,  5.0], ["M5",  5.418,  5.0], ["M5",  8.118,  5.0], ["M5", 10.818,  5.0],
  ["M5", 13.518,  5.0], ["M5", 16.218,  5.0], ["M5", 18.918,  5.0], ["M5", 21.618,  5.0],
  ["M5", 24.318,  5.0], ["M5", 27.018,  5.0], ["M5", 29.718,  5.0], ["M5", 32.418,  5.0],
  ["M5", 35.118,  5.0], ["M5", 37.818,  5.0], ["M5", 40.518,  5.0], ["M5", 43.218,  5.0],
  ["M5", 45.918,  5.0], ["M5", 48.618,  5.0], ["M5", 51.318,  5.0], ["M5", 54.018,  5.0],
  ["M5", 56.718,  5.0], ["M5", 59.418,  5.0], ["M5", 62.118,  5.0], ["M5", 64.818,  5.0],
  ["M5", 67.518,  5.0], ["M5", 70.218,  5.0], ["M5", 72.918,  5.0], ["M5", 75.618,  5.0],
  ["M5", 78.318,  5.0], ["M5", 81.018,  5.0], ["M5", 83.718,  5.0],
  ["M5",  2.718, 25.0], ["M5",  5.418, 25.0], ["M5",  8.118, 25.0], ["M5", 10.818, 25.0],
  ["M5", 13.518, 25.0], ["M5", 16.218, 25.0], ["M5", 18.918, 25.0], ["M5", 21.618, 25.0],
  ["M5", 24.318, 25.0], ["M5", 27.018, 25.0], ["M5", 29.718, 25.0], ["M5", 32.418, 25.0],
  ["M5", 35.118, 25.0], ["M5", 37.818, 25.0], ["M5", 40.518, 25.0], ["M5", 43.218, 25.0],
  ["M5", 45.918, 25.0], ["M5", 48.618, 25.0], ["M5", 51.318, 25.0], ["M5", 54.018, 25.0],
  ["M5", 56.718, 25.0], ["M5", 59.418, 25.0], ["M5", 62.118, 25.0], ["M5", 64.818, 25.0],
  ["M5", 67.518, 25.0], ["M5", 70.218, 25.0], ["M5", 72.918, 25.0], ["M5", 75.618, 25.0],
  ["M5", 78.318, 25.0], ["M5", 81.018, 25.0], ["M5", 83.718, 25.0],
  ["M5",  2.718, 45.0], ["M5",  5.418, 45.0], ["M5",  8.118, 45.0], ["M5", 10.818, 45.0],
  ["M5", 13.518, 45.0], ["M5", 16.218, 45.0], ["M5", 18.918, 45.0], ["M5", 21.618, 45.0],
  ["M5", 24.318, 45.0], ["M5", 27.018, 45.0], ["M5", 29.718, 45.0], ["M5", 32.418, 45.0],
  ["M5", 35.118, 45.0], ["M5", 37.818, 45.0], ["M5", 40.518, 45.0], ["M5", 43.218, 45.0],
  ["M5", 45.918, 45.0], ["M5", 48.618, 45.0], ["M5", 51.318, 45.0], ["M5", 54.018, 45.0],
  ["M5", 56.718, 45.0], ["M5", 59.418, 45.0], ["M5", 62.118, 45.0], ["M5", 64.818, 45.0],
  ["M5", 67.518, 45.0], ["M5", 70.218, 45.0], ["M5", 72.918, 45.0], ["M5", 75.618, 45.0],
  ["M5", 78.318, 45.0], ["M5", 81.018, 45.0], ["M5", 83.718, 45.0],
  ["M5",  2.718, 65.0], ["M5",  5.418, 65.0], ["M5",  8.118, 65.0], ["M5", 10.818, 65.0],
  ["M5", 13.518, 65.0], ["M5", 16.218, 65.0], ["M5", 18.918, 65.0], ["M5", 21.618, 65.0],
  ["M5", 24.318, 65.0], ["M5", 27.018, 65.0], ["M5", 29.718, 65.0], ["M5", 32.418, 65.0],
  ["M5", 35.118, 65.0], ["M5", 37.818, 65.0], ["M5", 40.518, 65.0], ["M5", 43.218, 65.0],
  ["M5", 45.918, 65.0], ["M5", 48.618, 65.0], ["M5", 51.318, 65.0], ["M5", 54.018, 65.0],
  ["M5", 56.718, 65.0], ["M5", 59.418, 65.0], ["M5", 62.118, 65.0], ["M5", 64.818, 65.0],
  ["M5", 67.518, 65.0], ["M5", 70.218, 65.0], ["M5", 72.918, 65.0], ["M5", 75.618, 65.0],
  ["M5", 78.318, 65.0], ["M5", 81.018, 65.0], ["M5", 83.718, 65.0],
  ["M5",  2.718, 85.0], ["M5",  5.418, 85.0], ["M5",  8.118, 85.0], ["M5", 10.818, 85.0],
  ["M5", 13.518, 85.0], ["M5", 16.218, 85.0], ["M5", 18.918, 85.0], ["M5", 21.618, 85.0],
  ["M5", 24.318, 85.0], ["M5", 27.018, 85.0], ["M5", 29.718, 85.0], ["M5", 32.418, 85.0],
  ["M5", 35.118, 85.0], ["M5", 37.818, 85.0], ["M5", 40.518, 85.0], ["M5", 43.218, 85.0],
  ["M5", 45.918, 85.0], ["M5", 48.618, 85.0], ["M5", 51.318, 85.0], ["M5", 54.018, 85.0],
  ["M5", 56.718, 85.0], ["M5", 59.418, 85.0], ["M5", 62.118, 85.0], ["M5", 64.818, 85.0],
  ["M5", 67.518, 85.0], ["M5", 70.218, 85.0], ["M5", 72.918, 85.0], ["M5", 75.618, 85.0],
  ["M5", 78.318, 85.0], ["M5", 81.018, 85.0], ["M5", 83.718, 85.0],
]
sources.VSS = [
  ["M5",  2.430, 15.0], ["M5",  5.130, 15.0], ["M5",  7.830, 15.0], ["M5", 10.530, 15.0],
  ["M5", 13.230, 15.0], ["M5", 15.930, 15.0], ["M5", 18.630, 15.0], ["M5", 21.330, 15.0],
  ["M5", 24.030, 15.0], ["M5", 26.730, 15.0], ["M5", 29.430, 15.0], ["M5", 32.130, 15.0],
  ["M5", 34.830, 15.0], ["M5", 37.530, 15.0], ["M5", 40.230, 15.0], ["M5", 42.930, 15.0],
  ["M5", 45.630, 15.0], ["M5", 48.330, 15.0], ["M5", 51.030, 15.0], ["M5", 53.730, 15.0],
  ["M5", 56.430, 15.0], ["M5", 59.130, 15.0], ["M5", 61.830, 15.0], ["M5", 64.530, 15.0],
  ["M5", 67.230, 15.0], ["M5", 69.930, 15.0], ["M5", 72.630, 15.0], ["M5", 75.330, 15.0],
  ["M5", 78.030, 15.0], ["M5", 80.730, 15.0], ["M5", 83.430, 15.0], ["M5", 86.130, 15.0],
  ["M5",  2.430, 35.0], ["M5",  5.130, 35.0], ["M5",  7.830, 35.0], ["M5", 10.530, 35.0],
  ["M5", 13.230, 35.0], ["M5", 15.930, 35.0], ["M5", 18.630, 35.0], ["M5", 21.330, 35.0],
  ["M5", 24.030, 35.0], ["M5", 26.730, 35.0], ["M5", 29.430, 35.0], ["M5", 32.130, 35.0],
  ["M5", 34.830, 35.0], ["M5", 37.530, 35.0], ["M5", 40.230, 35.0], ["M5", 42.930, 35.0],
  ["M5", 45.630, 35.0], ["M5", 48.330, 35.0], ["M5", 51.030, 35.0], ["M5", 53.730, 35.0],
  ["M5", 56.430, 35.0], ["M5", 59.130, 35.0], ["M5", 61.830, 35.0], ["M5", 64.530, 35.0],
  ["M5", 67.230, 35.0], ["M5", 69.930, 35.0], ["M5", 72.630, 35.0], ["M5", 75.330, 35.0],
  ["M5", 78.030, 35.0], ["M5", 80.730, 35.0], ["M5", 83.430, 35.0], ["M5", 86.130, 35.0],
  ["M5",  2.430, 55.0], ["M5",  5.130, 55.0], ["M5",  7.830, 55.0], ["M5", 10.530, 55.0],
  ["M5", 13.230, 55.0], ["M5", 15.930, 55.0], ["M5", 18.630, 55.0], ["M5", 21.330, 55.0],
  ["M5", 24.030, 55.0], ["M5", 26.730, 55.0], ["M5", 29.430, 55.0], ["M5", 32.130, 55.0],
  ["M5", 34.830, 55.0], ["M5", 37.530, 55.0], ["M5", 40.230, 55.0], ["M5", 42.930, 55.0],
  ["M5", 45.630, 55.0], ["M5", 48.330, 55.0], ["M5", 51.030, 55.0], ["M5", 53.730, 55.0],
  ["M5", 56.430, 55.0], ["M5", 59.130, 55.0], ["M5", 61.830, 55.0], ["M5", 64.530, 55.0],
  ["M5", 67.230, 55.0], ["M5", 69.930, 55.0], ["M5", 72.630, 55.0], ["M5", 75.330, 55.0],
  ["M5", 78.030, 55.0], ["M5", 80.730, 55.0], ["M5", 83.430, 55.0], ["M5", 86.130, 55.0],
  ["M5",  2.430, 75.0], ["M5",  5.130, 75.0], ["M5",  7.830, 75.0], ["M5", 10.530, 75.0],
  ["M5", 13.230, 75.0], ["M5", 15.930, 75.0], ["M5", 18.630, 75.0], ["M5", 21.330, 75.0],
  ["M5", 24.030, 75.0], ["M5", 26.730, 75.0], ["M5", 29.430, 75.0], ["M5", 32.130, 75.0],
  ["M5", 34.830, 75.0], ["M5", 37.530, 75.0], ["M5", 40.230, 75.0], ["M5", 42.930, 75.0],
  ["M5", 45.630, 75.0], ["M5", 48.330, 75.0], ["M5", 51.030, 75.0], ["M5", 53.730, 75.0],
  ["M5", 56.430, 75.0], ["M5", 59.130, 75.0], ["M5", 61.830, 75.0], ["M5", 64.530, 75.0],
  ["M5", 67.230, 75.0], ["M5", 69.930, 75.0], ["M5", 72.630, 75.0], ["M5", 75.330, 75.0],
  ["M5", 78.030, 75.0], ["M5", 80.730, 75.0], ["M5", 83.430, 75.0], ["M5", 86.130, 75.0],
]

# ===========================================================================
# Scan
# ===========================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# ===========================================================================
# Goals of release 1.2
# ===========================================================================

# Power on the tile's bench run, 10% below release 1.1 (8.93 mW)
[[goal]]
figure = "power_mw"
max    = 8.04
