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
# Scan
# ===========================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"
