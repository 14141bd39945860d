# ---------------------------------------------------------------------------
# pins.tcl  Tile pin placement at the channel crossing corner
# ---------------------------------------------------------------------------
# In the R0 orientation the tile's channel crossing lies at the upper right
# corner, and every signal pin sits on the top (M5) or right (M4) edge near
# it. The top mirrors the tile so that each copy turns this corner to its
# group's crossing, where the broadcast clones are placed.

# Die corner and pin slots, one slot every TILE_PIN_TRACKS tracks
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set ::pin_right  [expr {[[$block getDieArea] xMax] / double($dbu)}]
set ::pin_top    [expr {[[$block getDieArea] yMax] / double($dbu)}]
set ::pin_offset 0.012
set ::pin_track  0.048
set ::pin_slot   [expr {$::env(TILE_PIN_TRACKS) * $::pin_track}]
set ::pin_corner $::env(TILE_PIN_CORNER)

# Pin shapes of the least width and area, inside the die and touching its edge
set ::pin_width  0.024
set ::pin_depth  0.084

proc port_names {pattern} {
  lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]
}

# Places pins slot by slot from the corner, leftward on the top edge or
# downward on the right edge, and returns the next free slot.
proc place_edge {edge names slot} {
  foreach name $names {
    set along [expr {$::pin_corner + $slot * $::pin_slot}]
    if {$edge eq "top"} {
      set x [expr {$::pin_right - $along}]
      set x [expr {$::pin_offset + floor(($x - $::pin_offset) / $::pin_track) * $::pin_track}]
      set y [expr {$::pin_top - $::pin_depth / 2.0}]
      place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size [list $::pin_width $::pin_depth]
    } else {
      set y [expr {$::pin_top - $along}]
      set y [expr {$::pin_offset + floor(($y - $::pin_offset) / $::pin_track) * $::pin_track}]
      set x [expr {$::pin_right - $::pin_depth / 2.0}]
      place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size [list $::pin_depth $::pin_width]
    }
    incr slot
  }
  return $slot
}

# Clock, reset and half of the broadcast word on the top edge
set broadcast [port_names {bc_data[*]}]
set half      [expr {[llength $broadcast] / 2}]

set slot [place_edge top [list clk rst_n bc_valid] 0]
set slot [place_edge top [lrange $broadcast 0 [expr {$half - 1}]] $slot]

# Coverage byte and lane strap beyond it
set slot [place_edge top [port_names {px_cov[*]}] [expr {$slot + 2}]]
place_edge top [port_names {lane_id[*]}] [expr {$slot + 2}]

# Rest of the broadcast word, then scan, on the right edge
set slot [place_edge right [lrange $broadcast $half end] 0]
set slot [place_edge right [list scan_en] [expr {$slot + 2}]]
set slot [place_edge right [port_names {scan_in[*]}] $slot]
place_edge right [port_names {scan_out[*]}] [expr {$slot + 2}]
