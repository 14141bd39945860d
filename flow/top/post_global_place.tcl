# ---------------------------------------------------------------------------
# post_global_place.tcl  Clones, port registers, scan chains, port buffers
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

# Coverage output registers beside their pins
# The placer draws the registers of cov_data[147:84] toward the lanes, into
# the channel between the tiles of group C, where the tree clocks them 50 to
# 90 ps after the mean arrival of the port registers against a window of
# 50 ps. Each one that lies outside the band and the strip goes to the
# nearest place in either to its pin, and the long wire moves to its input.
set ::top_band [exec python3 -c {import json, sys; f = json.load(open(sys.argv[1])); print(*f["band"], *f["strip"])} \
  $::env(OBJECTS_DIR)/floorplan/rast_top_floorplan.json]
lassign $::top_band band_x0 band_y0 band_x1 band_y1 strip_x0 strip_y0 strip_x1 strip_y1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach bterm [$block getBTerms] {
  if {![string match cov_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set net [$bterm getNet]
  set register ""
  for {set depth 0} {$depth < 20 && $net ne "NULL" && $register eq ""} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    } elseif {[string match SDFH* [[$driver getMaster] getName]]} {
      set register $driver
    } elseif {[regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  if {$register eq ""} {
    continue
  }
  lassign [$register getLocation] x y
  if {($x >= $band_x0 && $x < $band_x1 && $y >= $band_y0 && $y < $band_y1)
      || ($x >= $strip_x0 && $x < $strip_x1 && $y >= $strip_y0 && $y < $strip_y1)} {
    continue
  }
  set pin [$bterm getBBox]
  set best ""
  foreach {x0 y0 x1 y1} [list $band_x0 $band_y0 $band_x1 $band_y1 $strip_x0 $strip_y0 $strip_x1 $strip_y1] {
    set x [expr {min(max([$pin xMin], $x0), $x1 - 3 * $dbu)}]
    set y [expr {min(max([$pin yMin], $y0), $y1 - 3 * $dbu)}]
    set distance [expr {abs($x - [$pin xMin]) + abs($y - [$pin yMin])}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set spot [list $x $y]
    }
  }
  $register setLocation {*}$spot
  incr moved
}
puts "post_global_place: $moved coverage output registers moved under their pins"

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
