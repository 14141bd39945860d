# ---------------------------------------------------------------------------
# notch_tracks.tcl  Free tracks along the notch edge pins, before detailed route
# ---------------------------------------------------------------------------
#
# footprint.tcl leaves a strip of the notch unobstructed along the coverage
# and credit pins, so that the router can reach the pin ends. The router may
# then bring other metal of the pin layer up to the edge between the pins,
# where sign-off, which reads the notch as obstructed from its edge, asks
# the wide-metal spacing: one via enclosure on a free M4 track 61 nm from
# the edge failed sign-off's routing check in run rast_signoff_f63cd67.
# Before detailed routing, each free track of a strip is therefore closed
# from the strip's outer side to the same depth inside the core. The
# pieces take the layer's own width as their width for spacing, so that the
# pins beside them keep the minimum spacing rather than the wide-metal one.
# They are added only here, so that placement and global routing are those
# of the footprint alone.

set block [ord::get_db_block]
set clear [expr {round(0.096 * [$block getDbUnitsPerMicron])}]

# The notch's corner is where the obstruction of a layer without pins starts
set x0 {}
set y0 {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq "NULL" || [$box getTechLayer] ne [[ord::get_db_tech] findLayer M1]} {
    continue
  }
  set x0 [$box xMin]
  set y0 [$box yMin]
}
if {$x0 eq ""} {
  error "notch_tracks: no M1 obstruction over the notch"
}

set total 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  # Pin shapes of this layer that end on the notch's left or lower edge
  set left {}
  set lower {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        if {[$shape getTechLayer] ne $layer} {
          continue
        }
        if {[$shape xMax] == $x0 && [$shape yMin] >= $y0} {
          lappend left [$shape yMin] [$shape yMax]
        }
        if {[$shape yMax] == $y0 && [$shape xMin] >= $x0} {
          lappend lower [$shape xMin] [$shape xMax]
        }
      }
    }
  }
  set width [$layer getWidth]
  set pitch [$layer getPitch]
  foreach {side ends} [list left $left lower $lower] {
    if {![llength $ends]} {
      continue
    }
    set centers {}
    foreach {a b} $ends {
      lappend centers [expr {($a + $b) / 2}]
    }
    set centers [lsort -integer -unique $centers]
    set first [lindex $centers 0]
    # The strip's span, as footprint.tcl draws it
    set low  [expr {[tcl::mathfunc::min {*}$ends] - $clear}]
    set high [expr {[tcl::mathfunc::max {*}$ends] + $clear}]
    set closed 0
    for {set c [expr {$first - (($first - $low) / $pitch) * $pitch}]} {$c <= $high} {incr c $pitch} {
      if {$c - $width / 2 < $low || $c + $width / 2 > $high || $c in $centers} {
        continue
      }
      if {$side eq "left"} {
        set piece [list [expr {$x0 - $clear}] [expr {$c - $width / 2}] [expr {$x0 + $clear}] [expr {$c + $width / 2}]]
      } else {
        set piece [list [expr {$c - $width / 2}] [expr {$y0 - $clear}] [expr {$c + $width / 2}] [expr {$y0 + $clear}]]
      }
      set obstruction [odb::dbObstruction_create $block $layer {*}$piece]
      $obstruction setEffectiveWidth $width
      incr closed
    }
    puts "notch_tracks: [$layer getName] $closed free tracks closed along the $side notch edge"
    incr total $closed
  }
}
if {!$total} {
  error "notch_tracks: no pin on a notch edge was found"
}
