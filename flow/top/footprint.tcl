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

# ===========================================================================
# Notch edge pins
# ===========================================================================

# The notch is an obstruction on every layer, drawn from the notch edges on,
# and the coverage and credit pins end on those edges. The router counts
# each pin end against the obstruction as a short and an end-of-line
# spacing, and an obstruction also counts as wide metal, which asks 72 nm.
# On the pin layers the obstruction therefore leaves a strip of two track
# pitches along the pins (one pitch left 154 wide-metal markers).
set block [ord::get_db_block]
set clear [expr {round(0.096 * [$block getDbUnitsPerMicron])}]
foreach obstruction [$block getObstructions] {
  set box   [$obstruction getBBox]
  set layer [$box getTechLayer]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1

  # Pins of this layer that end on the obstruction's left or lower edge
  set left {}
  set lower {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        if {[$shape getTechLayer] ne $layer} {
          continue
        }
        if {[$shape xMax] == $x0 && [$shape yMin] >= $y0 && [$shape yMax] <= $y1} {
          lappend left [$shape yMin] [$shape yMax]
        }
        if {[$shape yMax] == $y0 && [$shape xMin] >= $x0 && [$shape xMax] <= $x1} {
          lappend lower [$shape xMin] [$shape xMax]
        }
      }
    }
  }
  if {![llength $left] && ![llength $lower]} {
    continue
  }

  set cl [expr {[llength $left] ? $clear : 0}]
  set cb [expr {[llength $lower] ? $clear : 0}]
  set boxes [list [list [expr {$x0 + $cl}] [expr {$y0 + $cb}] $x1 $y1]]
  if {$cl} {
    set low  [expr {[tcl::mathfunc::min {*}$left] - $clear}]
    set high [expr {[tcl::mathfunc::max {*}$left] + $clear}]
    lappend boxes [list $x0 $y0 [expr {$x0 + $cl}] $low] [list $x0 $high [expr {$x0 + $cl}] $y1]
  }
  if {$cb} {
    set low  [expr {[tcl::mathfunc::min {*}$lower] - $clear}]
    set high [expr {[tcl::mathfunc::max {*}$lower] + $clear}]
    lappend boxes [list [expr {$x0 + $cl}] $y0 $low [expr {$y0 + $cb}]] [list $high $y0 $x1 [expr {$y0 + $cb}]]
  }
  odb::dbObstruction_destroy $obstruction
  foreach piece $boxes {
    odb::dbObstruction_create $block $layer {*}$piece
  }
  puts "footprint: [$layer getName] notch obstruction clear of [expr {([llength $left] + [llength $lower]) / 2}] pins"
}
