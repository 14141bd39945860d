# ---------------------------------------------------------------------------
# floorplan.tcl  L outline of the top from the generator
# ---------------------------------------------------------------------------
# The band is sized from the cell area with scan flops in place of plain
# ones, since they are swapped right after the floorplan.

source $::env(FLOW_SCRIPTS)/scan.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Cell area with scan flops, tiles aside
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set twin [scan_twin_name [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Outline, tile places, regions and pins
set ::top_floorplan_dir $::env(OBJECTS_DIR)/floorplan
puts [exec python3 $::env(TOP_FLOORPLAN_SCRIPT) \
  --tile-lef $::env(TILE_LEF) \
  --logic-area [format %.1f $cell_area] \
  --channel $::env(TOP_CHANNEL) \
  --utilization $::env(TOP_BAND_UTILIZATION) \
  --die-width $::env(TOP_DIE_WIDTH) \
  --scan-chains $::env(TOP_SCAN_CHAINS) \
  --tile-chains $::env(TILE_SCAN_CHAINS) \
  --out $::top_floorplan_dir]

source $::top_floorplan_dir/rast_top_outline.tcl
