# ---------------------------------------------------------------------------
# post_global_place.tcl  Broadcast clones, top scan chains, port buffers
# ---------------------------------------------------------------------------

puts "post_global_place: worst slack before cloning [format %.1f [worst_slack -max]] ps"

set ::env(CLONE_TABLE) $::env(REPORTS_DIR)/clone_table.csv
source $::env(FLOW_SCRIPTS)/clone_broadcast.tcl

# The clones are scan flops too, so the chains are stitched after them
set ::env(TOP_SCAN_FIRST) [expr {16 * $::env(TILE_SCAN_CHAINS)}]
set ::env(TOP_SCAN_COUNT) [expr {$::env(TOP_SCAN_CHAINS) - $::env(TOP_SCAN_FIRST)}]
source $::env(TOP_FLOW_DIR)/scan_stitch.tcl

# The flow leaves the ports unbuffered until now, so that the chains join
# the ports themselves and not buffers of constants.
buffer_ports -buffer_cell BUFx4_ASAP7_75t_L

# Cells made by the clone step have no supply nets yet
global_connect

estimate_parasitics -placement
puts "post_global_place: worst slack before repair [format %.1f [worst_slack -max]] ps"
