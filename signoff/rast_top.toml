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

# ===========================================================================
# Inputs that the specification leaves unread
# ===========================================================================

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word-aligned and the interface specification ignores address bits 1:0"

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]",
          "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no writable register has a field in these bits; CLIP_X and CLIP_Y hold 12-bit fields at bits 11:0 and 27:16"

[[allow]]
what   = "unread_input"
names  = ["tri_data[321]", "tri_data[322]", "tri_data[323]", "tri_data[324]", "tri_data[325]",
          "tri_data[326]", "tri_data[327]", "tri_data[328]", "tri_data[329]", "tri_data[330]",
          "tri_data[331]", "tri_data[332]", "tri_data[333]", "tri_data[334]", "tri_data[335]"]
reason = "reserved attribute bits of a triangle, which must be zero and are ignored"

# ===========================================================================
# Goals of release 1.2
# ===========================================================================

# Power on the workload with the 16 tiles, 10% below release 1.1 (159.3 mW)
[[goal]]
figure = "power_mw"
max    = 143.4
