# ---------------------------------------------------------------------------
# post_route.tcl  Hold repair on extracted parasitics, then reroute
# ---------------------------------------------------------------------------
# Fast-corner hold moves by up to 10 ps from the global-route estimate to
# extraction, mostly on the port paths and the reset tree. Misses under the
# margin are mended here, and only the nets that the repair touched are
# routed again.

set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_hold.spef
read_spef $::env(RESULTS_DIR)/5_2_route_hold.spef

global_route -start_incremental
unset_dont_use [get_lib_cells $::env(TILE_HOLD_CELLS)]
repair_timing -hold -hold_margin $::env(TILE_ROUTE_HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose
global_route -end_incremental

detailed_route {*}$::all_args
