# ---------------------------------------------------------------------------
# bumps.tcl  Bump pads over M9 and their supply source points
# ---------------------------------------------------------------------------
# Pads of TOP_BUMP_SIZE sit on a lattice of half TOP_BUMP_PITCH, VDD and VSS
# alternating in both directions, so each rail repeats at TOP_BUMP_PITCH and
# the two rails are staggered. Every pad column is centred between a VDD and
# a VSS strap. Each strap of the pad's own net under its footprint is fed at
# three points along the pad, which is how sign-off is told the real pad.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set step  [expr {$::env(TOP_BUMP_PITCH) / 2.0}]
set half  [expr {$::env(TOP_BUMP_SIZE) / 2.0}]

# M9 strap centres of each net, in microns
set straps {}
foreach name {VDD VSS} {
  set centres {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  dict set straps $name [lsort -real -unique $centres]
}
if {![llength [dict get $straps VDD]] || ![llength [dict get $straps VSS]]} {
  error "bumps: no M9 straps on VDD or VSS"
}

# Lattice: first column between the first VDD strap and the VSS strap after it
set first_vdd [lindex [dict get $straps VDD] 0]
set first_vss ""
foreach x [dict get $straps VSS] {
  if {$x > $first_vdd} {
    set first_vss $x
    break
  }
}
set column_x [expr {($first_vdd + $first_vss) / 2.0}]
set row_y [expr {$half + 2.0}]

# Die outline, which a pad must lie inside
set polygon [$block getDieAreaPolygon]
set points [lmap point [$polygon getPoints] {lmap value $point {expr {$value / double($dbu)}}}]
set xs [lsort -real -unique [lmap point $points {lindex $point 0}]]
set die_right [lindex $xs end]
set die_top [tcl::mathfunc::max {*}[lmap point $points {lindex $point 1}]]

proc bumps_inside {points x y} {
  # Point in an orthogonal polygon, by crossings of a ray to the right
  set inside 0
  set count [llength $points]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points $i] x0 y0
    lassign [lindex $points [expr {($i + 1) % $count}]] x1 y1
    if {$x0 == $x1 && $x0 > $x && (($y0 > $y) != ($y1 > $y))} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}

set sources {VDD {} VSS {}}
set pads 0
for {set row 0} {$row_y + $row * $step + $half <= $die_top} {incr row} {
  set y [expr {$row_y + $row * $step}]
  for {set column 0} {$column_x + $column * $step + $half <= $die_right} {incr column} {
    set x [expr {$column_x + $column * $step}]
    set corners_in 1
    foreach {dx dy} {-1 -1 1 -1 1 1 -1 1} {
      if {![bumps_inside $points [expr {$x + $dx * $half}] [expr {$y + $dy * $half}]]} {
        set corners_in 0
      }
    }
    if {!$corners_in} {
      continue
    }
    set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    incr pads
    foreach strap [dict get $straps $net] {
      if {abs($strap - $x) > $half} {
        continue
      }
      foreach offset [list [expr {-0.75 * $half}] 0.0 [expr {0.75 * $half}]] {
        dict lappend sources $net [format {["M9", %.3f, %.3f]} $strap [expr {$y + $offset}]]
      }
    }
  }
}

set file [open $::env(REPORTS_DIR)/power_sources.toml w]
puts $file "# $pads bump pads of $::env(TOP_BUMP_SIZE) um on a $::env(TOP_BUMP_PITCH) um pitch per rail"
foreach net {VDD VSS} {
  puts $file "sources.$net = \[\n  [join [dict get $sources $net] ",\n  "]\n\]"
}
close $file
puts "bumps: $pads pads, [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS source points"
