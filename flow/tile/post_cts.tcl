# ---------------------------------------------------------------------------
# post_cts.tcl  Port budgets against the built tree, then repair
# ---------------------------------------------------------------------------
# The constraints count port delays from the mean clock arrival at the
# registers, which exists only once the tree is built. They are read again
# here, so that timing repair sees the same budgets as sign-off.

set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
