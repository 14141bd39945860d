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

# Repair may hand a load of a port buffer to the port itself, as it did on
# rst_n. Input port nets are frozen so that each keeps its one buffer.
set_dont_touch [get_nets -of_objects [all_inputs -no_clocks]]

# The platform bars every *xp* cell, the HB delay cells among them. They are
# freed for hold repair, where one HB cell takes the place of two or three
# BUFx2 on the port paths and eases the supply drop at the pin corner.
unset_dont_use [get_lib_cells $::env(TILE_HOLD_CELLS)]

repair_timing_helper
detailed_placement
check_placement -verbose
