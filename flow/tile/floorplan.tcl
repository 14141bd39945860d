# ---------------------------------------------------------------------------
# floorplan.tcl  Tile outline sized from the synthesized netlist
# ---------------------------------------------------------------------------
# The routed tile must hold its cells and taps at TILE_UTILIZATION percent
# of the core. The core is sized from the netlist with scan flops in place
# and TILE_GROWTH percent on top for the clock tree, port, hold and repair
# buffers, then rounded up to a square on the TILE_GRID pitch.
#
# The die takes an odd number of grid steps. With a 1.08 um grid it is then
# 0.024 um off the 0.048 um track pitch of M4 and M5, so that the pins of a
# mirrored copy land on the top's tracks as well.

source $::env(FLOW_SCRIPTS)/scan.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Cell area with scan flops
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin_name [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Square core on the grid
set grid   $::env(TILE_GRID)
set margin $::env(TILE_MARGIN)
set needed [expr {$cell_area * (1.0 + $::env(TILE_GROWTH) / 100.0) / ($::env(TILE_UTILIZATION) / 100.0)}]
set steps  [expr {int(ceil((sqrt($needed) + 2.0 * $margin) / $grid))}]
if {$steps % 2 == 0} {
  incr steps
}
set side   [expr {$steps * $grid}]
set core   [expr {$side - 2.0 * $margin}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $side $side]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core}] [expr {$margin + $core}]]

puts [format "tile: cell area with scan %.1f um2, core %.3f um square, die %.3f um square" $cell_area $core $side]
puts [format "tile: utilization of the scan netlist %.1f%%" [expr {100.0 * $cell_area / ($core * $core)}]]
