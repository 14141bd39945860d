# ---------------------------------------------------------------------------
# post_cts.tcl  Port budgets against the built tree, then repair
# ---------------------------------------------------------------------------
# The constraints count port delays from the mean clock arrival at the
# registers, which exists only once the tree is built. They are read again
# here, so that timing repair sees the same budgets as sign-off.

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# Late gated branches first, then the budgets again on the changed tree
source $::env(TOP_FLOW_DIR)/gate_lift.tcl
gate_lift $::env(GATE_LIFT_LIMIT) 25
gate_lower 30
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

repair_timing_helper
detailed_placement

# Tile clock pins last, on the legal placement that repair left. The
# second pass corrects what legalizing the delay buffers changed.
source $::env(TOP_FLOW_DIR)/tile_clock.tcl
tile_clock_trim
detailed_placement
tile_clock_trim
detailed_placement
check_placement -verbose
