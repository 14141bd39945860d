# ---------------------------------------------------------------------------
# route.mk  Tile flow settings from clock tree to GDS
# ---------------------------------------------------------------------------

# ===========================================================================
# Wire estimates
# ===========================================================================

export LAYER_PARASITICS_FILE = $(TILE_DIR)/parasitics.tcl

# ===========================================================================
# Clock tree
# ===========================================================================

export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TILE_DIR)/post_cts.tcl

# ===========================================================================
# Repair
# ===========================================================================

# Hold inside a tile reads a few ps worse in flat timing at the top than
# in the tile alone, so every stage repairs hold with that margin.
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 0
export TILE_HOLD_CELLS    = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# ===========================================================================
# Detailed route
# ===========================================================================

# The routing step drops the flow's repair margins, so the hold repair
# after extraction takes its margin under a name of its own.
export POST_DETAIL_ROUTE_TCL  = $(TILE_DIR)/post_route.tcl
export TILE_ROUTE_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
