# ---------------------------------------------------------------------------
# pre_global_place.tcl  Channel blockages for global placement only
# ---------------------------------------------------------------------------
# The blockages lie over tap and edge cells, which detailed placement does
# not accept, so post_global_place.tcl removes them again.

source $::env(OBJECTS_DIR)/floorplan/rast_top_blockages.tcl

set block [ord::get_db_block]
set count 0
foreach box $::top_channel_blockages {
  odb::dbBlockage_create $block {*}$box
  incr count
}
if {$count == 0} {
  error "pre_global_place: the floorplan gives no channel blockage"
}
puts "pre_global_place: $count channel blockages"
