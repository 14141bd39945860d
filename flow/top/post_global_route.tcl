# ---------------------------------------------------------------------------
# post_global_route.tcl  Tile clock pins on global route parasitics
# ---------------------------------------------------------------------------
# Routed clock wires shift the tile clock pins and the copies by tens of ps
# against the placement estimates, so the trim runs again here.

source $::env(TOP_FLOW_DIR)/tile_clock.tcl
set ::tile_clock_wires global_routing
tile_clock_trim
check_placement -verbose
write_guides $::env(RESULTS_DIR)/route.guide
