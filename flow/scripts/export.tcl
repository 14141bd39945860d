# ---------------------------------------------------------------------------
# export.tcl  DEF, netlist and figures of a saved layout step
# ---------------------------------------------------------------------------
# Environment: EXPORT_ODB and EXPORT_FIGURES, and optionally EXPORT_DEF and
# EXPORT_NETLIST. Tap, fill and decap cells have no function and are left
# out of the netlist and of the cell figures.

read_db $::env(EXPORT_ODB)

set physical_only {TAPCELL* FILLER* DECAP*}
if {[info exists ::env(EXPORT_DEF)]} {
  write_def $::env(EXPORT_DEF)
}
if {[info exists ::env(EXPORT_NETLIST)]} {
  write_verilog -remove_cells $physical_only $::env(EXPORT_NETLIST)
}

# Figures: cells and their area without taps, utilization with them
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set core  [$block getCoreArea]
set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]

set cells 0
set flops 0
set slvt 0
set cell_area 0.0
set tap_area 0.0
set buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
  if {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match SDFH* $name] || [string match DFF* $name]} {
    incr flops
  }
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
  if {[string match BUF* $name]} {
    incr buffers
  }
}

set figures [open $::env(EXPORT_FIGURES) w]
puts $figures [format "die_um          %.3f x %.3f" [expr {[[$block getDieArea] dx] / $dbu}] [expr {[[$block getDieArea] dy] / $dbu}]]
puts $figures [format "core_um2        %.1f" $core_area]
puts $figures [format "cells           %d" $cells]
puts $figures [format "flops           %d" $flops]
puts $figures [format "slvt_cells      %d" $slvt]
puts $figures [format "buffers         %d" $buffers]
puts $figures [format "cell_area_um2   %.1f" $cell_area]
puts $figures [format "tap_area_um2    %.1f" $tap_area]
puts $figures [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $tap_area) / $core_area}]]
close $figures
