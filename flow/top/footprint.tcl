# ---------------------------------------------------------------------------
# footprint.tcl  Tiles, clone regions and pins from the generator
# ---------------------------------------------------------------------------

source $::env(OBJECTS_DIR)/floorplan/rast_top_floorplan.tcl

# Every port must have been placed by the generator
set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "footprint: [llength $unplaced] ports have no place, such as [lindex $unplaced 0]"
}
