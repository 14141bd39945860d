# ---------------------------------------------------------------------------
# route.mk  Top flow settings from clock tree to GDS
# ---------------------------------------------------------------------------

# ===========================================================================
# Wire estimates
# ===========================================================================

export LAYER_PARASITICS_FILE = $(TOP_DIR)/parasitics.tcl

# ===========================================================================
# Clock tree
# ===========================================================================

# Tiles are sinks of the clk tree with the insertion delay of their timing
# view, so the tree drives each tile clock pin that much ahead of the
# broadcast copies that feed it.
# Small leaf clusters keep the copies of each group within about 15 ps of
# one another, which the trim of the tile clock pins needs.
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
                  -max_skew 30 -sink_clustering_size 24 -sink_clustering_max_diameter 20
export SKIP_CTS_REPAIR_TIMING = 1
export GATE_LIFT_LIMIT        = 15
export POST_CTS_TCL           = $(TOP_DIR)/post_cts.tcl

# Each tile clock pin is then trimmed to lead its copies by the tile's
# insertion delay at the fast corner.
export TILE_CLOCK_WINDOW       = 15
export TILE_CLOCK_DELAY_CELLS  = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
                                 BUFx12f_ASAP7_75t_L

# ===========================================================================
# Global route
# ===========================================================================

export POST_GLOBAL_ROUTE_TCL = $(TOP_DIR)/post_global_route.tcl

# Repair after global route is left to the ECO stage on extracted
# parasitics. Where the rows had room, the router's repair_design buffered
# against crosstalk between the tiles, which no limit asks for: 95,346
# buffers, and global route then overflowed on 42% of the die.
export SKIP_INCREMENTAL_REPAIR = 1

# Free tracks along the notch edge pins are closed before detailed routing
export PRE_DETAIL_ROUTE_TCL = $(TOP_DIR)/notch_tracks.tcl

# ===========================================================================
# Repair
# ===========================================================================

export HOLD_SLACK_MARGIN  = 5
export SETUP_SLACK_MARGIN = 0

# ===========================================================================
# Final report
# ===========================================================================

export PRE_FINAL_REPORT_TCL = $(TOP_DIR)/parasitics.tcl
