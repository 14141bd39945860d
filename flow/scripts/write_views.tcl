# ---------------------------------------------------------------------------
# write_views.tcl  Timing view and abstract of a routed block
# ---------------------------------------------------------------------------
# Environment: VIEW_CORNER, VIEW_LIBS, VIEW_ODB, VIEW_SPEF, VIEW_SDC, SET_RC,
# VIEW_LIB and optionally VIEW_LEF. Only one corner is loaded per session,
# because with several every view takes the slow corner's clock-to-output
# and hides hold misses at the top. The constraints must leave the clock
# port undriven (TILE_VIEW_SDC), or its driver is counted into every arc.

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
source $::env(SET_RC)
read_spef $::env(VIEW_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Source latency belongs to the top's tree
set_clock_latency -source 0 [all_clocks]

set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$::env(VIEW_CORNER) -cell_name $design $::env(VIEW_LIB)

if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
