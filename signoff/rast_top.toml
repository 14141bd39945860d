# ---------------------------------------------------------------------------
# rast_top.toml  Sign-off of the top level with 16 hardened tiles
# ---------------------------------------------------------------------------

# The bump feed points are written by the top flow from the M9 straps, and
# must be written again whenever the outline changes.
include = ["signoff/rast_top.limits.toml", "signoff/rast_top_bumps.toml"]
design  = "design.json"

# The top is read flat with its 16 tiles, about 520,000 cells
patience = 3

[files]
synth = "build/top/syn/rast_top.v"
def   = "build/top/final/rast_top.def"
gds   = "build/top/final/rast_top.gds"

# ===========================================================================
# Modes
# ===========================================================================

[[mode]]
name = "func"
sdc  = ["constraints/rast_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rast_top.sdc"]

# ===========================================================================
# Port budgets beside the specification's
# ===========================================================================
# Scan ports take 20% of the clk period in both modes. In shift mode the
# functional ports keep their functional delays.

[[timing.port]]
name      = ["scan_en", "scan_in", "scan_out"]
modes     = ["func"]
input_ns  = [0.0, 0.20]
output_ns = [0.0, 0.20]

[[timing.port]]
name      = ["scan_en", "scan_in", "scan_out"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = ["tri_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = ["cov_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.35]
output_ns = [0.0, 0.35]

[[timing.port]]
name      = ["apb_*"]
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

# ===========================================================================
# Hardened tile
# ===========================================================================

[[macro]]
name = "rast_tile"
lef  = "build/tile/abstract/rast_tile.lef"
gds  = "build/tile/final/rast_tile.gds"
lib  = { slow = "build/tile/abstract/rast_tile_slow.lib", typical = "build/tile/abstract/rast_tile_typical.lib", fast = "build/tile/abstract/rast_tile_fast.lib" }

# ===========================================================================
# Scan
# ===========================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# ===========================================================================
# Crossings between clk and pclk
# ===========================================================================

[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "in shift mode every flop loads its scan input, so no reset acts"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "raw resets, each synchronized by two flops in its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.core_rst_n_q", "u_cdc.apb_rst_n_q"]
reason = "each domain's applied reset, seen in the other domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.config_req_q", "u_cdc.config_ack_q", "u_cdc.snapshot_req_q", "u_cdc.snapshot_ack_q"]
reason = "requests and acknowledges of the two four-phase handshakes"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.config_hold_q", "u_cdc.snapshot_hold_q"]
reason = "held while the request is up and loaded on the synchronized request"
