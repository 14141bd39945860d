# ---------------------------------------------------------------------------
# post_global_place.tcl  Broadcast clones, top scan chains, port buffers
# ---------------------------------------------------------------------------

# Channel blockages of global placement
source $::env(OBJECTS_DIR)/floorplan/rast_top_blockages.tcl
set channel_boxes $::top_channel_blockages
set removed 0
foreach blockage [[ord::get_db_block] getBlockages] {
  set box [$blockage getBBox]
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $channel_boxes} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
if {$removed != [llength $channel_boxes]} {
  error "post_global_place: $removed of [llength $channel_boxes] channel blockages found"
}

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
