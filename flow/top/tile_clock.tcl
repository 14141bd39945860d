# ---------------------------------------------------------------------------
# tile_clock.tcl  Trim of each tile clock pin against its copies
# ---------------------------------------------------------------------------
# A tile's first stage captures one insertion delay after its clock pin, and
# the broadcast copies of its group launch straight into it. At the fast
# corner the pin must lead the copies by that delay within TILE_CLOCK_WINDOW.
# The two copies of each group that are not behind the group's clock gate
# are first delayed to the middle of the gated ones. Each pin is then moved
# up the tree while it is late and given delay buffers while it is early.
# Insertion delays come from the tile's fast view. The trim runs after the
# clock tree on placement estimates, and again after global routing, where
# every edit is routed at once.

set ::tile_clock_wires placement

# ===========================================================================
# Insertion delay of the fast view
# ===========================================================================

proc tile_clock_view {} {
  foreach lib $::env(FAST_LIB_FILES) {
    if {[string match *rast_tile* [file tail $lib]]} {
      return $lib
    }
  }
  error "tile_clock: no tile view among FAST_LIB_FILES"
}

# {slews delays} of the rise table of one clock tree path of pin clk, read
# line by line from the written view
proc tile_clock_table {lines kind} {
  set state pin
  set template ""
  foreach line $lines {
    switch $state {
      pin {
        if {[regexp {^\s*pin\s*\(\s*"?clk"?\s*\)} $line]} {
          set state kind
        }
      }
      kind {
        if {[regexp "timing_type\\s*:\\s*$kind\\s*;" $line]} {
          set state rise
        } elseif {[regexp {^\s*(pin|bus)\s*\(} $line]} {
          break
        }
      }
      rise {
        if {[regexp {cell_rise\s*\(\s*(\w+)\s*\)} $line -> template]} {
          set state values
        }
      }
      values {
        if {[regexp {values\s*\(\s*"([^"]*)"} $line -> values]} {
          set state done
          break
        }
      }
    }
  }
  if {$state ne "done"} {
    error "tile_clock: the tile view has no $kind on clk"
  }
  set index ""
  set found 0
  foreach line $lines {
    if {[regexp "lu_table_template\\s*\\(\\s*$template\\s*\\)" $line]} {
      set found 1
    } elseif {$found && [regexp {index_1\s*\(\s*"([^"]*)"} $line -> index]} {
      break
    }
  }
  if {$index eq ""} {
    error "tile_clock: template $template has no index"
  }
  list [split [string map {" " ""} $index] ,] [split [string map {" " ""} $values] ,]
}

proc tile_clock_look_up {table slew} {
  lassign $table slews delays
  set last [expr {[llength $slews] - 1}]
  set at 1
  while {$at < $last && [lindex $slews $at] < $slew} {
    incr at
  }
  set x0 [lindex $slews [expr {$at - 1}]]
  set x1 [lindex $slews $at]
  set y0 [lindex $delays [expr {$at - 1}]]
  set y1 [lindex $delays $at]
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

# ===========================================================================
# Arrivals at the fast corner
# ===========================================================================

proc tile_clock_arrival {pin} {
  with_output_to_variable text {report_arrival -scene fast -digits 3 $pin}
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "tile_clock: no arrival of clk at $pin"
  }
  expr {($early + $late) / 2.0}
}

# Registers that feed the tile's broadcast and reset pins, through their
# inverter and any repeaters that repair added
proc tile_clock_copies {tile} {
  set copies {}
  foreach iterm [$tile getITerms] {
    if {![regexp {^(bc_valid|bc_data\[\d+\]|rst_n)$} [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 10 && $net ne "NULL"} {incr depth} {
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      if {[$driver findITerm CLK] ne "NULL"} {
        dict set copies [$driver getName] 1
        break
      }

      # Tie cells hold the constant broadcast bits
      if {[$driver findITerm A] eq "NULL"} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  dict keys $copies
}

# Launch of the copies minus the tile's first-stage capture: midrange of the
# copies, so that the worst copy sits as close as it can. With
# ::tile_clock_edge set to late, the latest copy instead, for the ECO stage,
# whose copy balance then delays the early copies towards the tile.
set ::tile_clock_edge middle
proc tile_clock_offset {tile copies tables} {
  set pin [get_pins [$tile getName]/clk]
  set slew [get_property $pin slew_max]
  set inside [expr {([tile_clock_look_up [lindex $tables 0] $slew] + [tile_clock_look_up [lindex $tables 1] $slew]) / 2.0}]
  set launches [lmap copy $copies {tile_clock_arrival [get_pins $copy/CLK]}]
  if {$::tile_clock_edge eq "late"} {
    set middle [tcl::mathfunc::max {*}$launches]
  } else {
    set middle [expr {([tcl::mathfunc::min {*}$launches] + [tcl::mathfunc::max {*}$launches]) / 2.0}]
  }
  expr {$middle - [tile_clock_arrival $pin] - $inside}
}

# ===========================================================================
# Edits
# ===========================================================================

proc tile_clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Place beside the clock pin, just outside the tile
proc tile_clock_spot {tile} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pin [[$tile findITerm clk] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set box [$tile getBBox]
  set gaps [list [expr {$x - [$box xMin]}] left [expr {[$box xMax] - $x}] right \
                 [expr {$y - [$box yMin]}] bottom [expr {[$box yMax] - $y}] top]
  set side [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
  set step [expr {2 * $dbu}]
  switch $side {
    left   { set x [expr {[$box xMin] - $step}] }
    right  { set x [expr {[$box xMax] + $step}] }
    bottom { set y [expr {[$box yMin] - $step}] }
    top    { set y [expr {[$box yMax] + $step}] }
  }
  list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

# Runs an edit and brings the parasitics up to date
proc tile_clock_edit {script} {
  if {$::tile_clock_wires eq "global_routing"} {
    global_route -start_incremental
    uplevel 1 $script
    detailed_placement
    global_route -end_incremental
  } else {
    uplevel 1 $script
  }
  estimate_parasitics -$::tile_clock_wires
}

# The pin leaves its net for another one. A buffer left without loads is
# removed with its net.
proc tile_clock_move {tile net} {
  tile_clock_pin_move [$tile findITerm clk] $net
}

proc tile_clock_pin_move {iterm net} {
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  if {[llength [$old getITerms]] == 1} {
    set driver [tile_clock_driver $old]
    $driver setDoNotTouch 0
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
  }
}

# One delay buffer in front of the pin. Each cell of TILE_CLOCK_DELAY_CELLS
# is tried and the one that leaves the smallest offset stays. Returns that
# offset.
proc tile_clock_delay {tile copies tables} {
  set name [$tile getName]
  set net [[$tile findITerm clk] getNet]
  set spot [tile_clock_spot $tile]
  set best ""
  foreach cell $::env(TILE_CLOCK_DELAY_CELLS) {
    tile_clock_edit {
      insert_buffer -buffer_cell $cell -load_pins [get_pins $name/clk] -location $spot \
        -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
    }
    set offset [tile_clock_offset $tile $copies $tables]
    if {$best eq "" || abs($offset) < abs($best_offset)} {
      set best $cell
      set best_offset $offset
    }
    tile_clock_edit {tile_clock_move $tile $net}
  }
  tile_clock_edit {
    set buffer [insert_buffer -buffer_cell $best -load_pins [get_pins $name/clk] -location $spot \
                  -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay]
    set_dont_touch $buffer
  }
  tile_clock_offset $tile $copies $tables
}

# Copies whose clock does not pass the group's clock gate
proc tile_clock_ungated {copies} {
  set found {}
  foreach copy $copies {
    set net [[[[ord::get_db_block] findInst $copy] findITerm CLK] getNet]
    set gated 0
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
      set driver [tile_clock_driver $net]
      if {$driver eq ""} {
        break
      }
      if {[string match ICG* [[$driver getMaster] getName]]} {
        set gated 1
        break
      }
      set input [$driver findITerm A]
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
    if {!$gated} {
      lappend found $copy
    }
  }
  return $found
}

# Delay buffers on an ungated copy's clock pin until it reaches the middle
# of the gated copies
proc tile_clock_copy_delay {copy target aim} {
  set inst [[ord::get_db_block] findInst $copy]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  set spot [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set pin [get_pins $copy/CLK]
  set added 0
  for {set round 0} {$round < 6} {incr round} {
    set gap [expr {$target - [tile_clock_arrival $pin]}]
    if {$gap <= $aim} {
      break
    }
    set net [[$inst findITerm CLK] getNet]
    set best ""
    foreach cell $::env(TILE_CLOCK_DELAY_CELLS) {
      tile_clock_edit {
        insert_buffer -buffer_cell $cell -load_pins $pin -location $spot \
          -buffer_name copy_clock_delay -net_name copy_clock_delay
      }
      set left [expr {abs($target - [tile_clock_arrival $pin])}]
      if {$best eq "" || $left < $best_left} {
        set best $cell
        set best_left $left
      }
      tile_clock_edit {tile_clock_pin_move [$inst findITerm CLK] $net}
    }
    if {$best_left >= $gap} {
      break
    }
    tile_clock_edit {
      set_dont_touch [insert_buffer -buffer_cell $best -load_pins $pin -location $spot \
                        -buffer_name copy_clock_delay -net_name copy_clock_delay]
    }
    incr added
  }
  return $added
}

# ===========================================================================
# Trim
# ===========================================================================

# A late pin moves up one level of the tree, onto the input net of its
# driver, and only if that brings it closer. Climbing further reaches trunk
# nets whose delay steps are far coarser than the window. An early pin then
# gets delay buffers until its offset changes sign, and the better of the
# last two states is kept.
proc tile_clock_trim {} {
  set window $::env(TILE_CLOCK_WINDOW)
  set aim [expr {$window / 3.0}]
  set file [open [tile_clock_view]]
  set lines [split [read $file] \n]
  close $file
  set tables [list [tile_clock_table $lines min_clock_tree_path] [tile_clock_table $lines max_clock_tree_path]]

  set tiles {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend tiles $inst
    }
  }
  estimate_parasitics -$::tile_clock_wires

  # Ungated copies to the middle of the gated ones
  set done {}
  foreach tile $tiles {
    set copies [tile_clock_copies $tile]
    if {![llength $copies]} {
      error "tile_clock: [$tile getName] has no broadcast copy"
    }
    dict set copies_of $tile $copies
    set free [tile_clock_ungated $copies]
    set gated {}
    foreach copy $copies {
      if {$copy ni $free} {
        lappend gated [tile_clock_arrival [get_pins $copy/CLK]]
      }
    }
    if {![llength $gated]} {
      continue
    }
    set target [expr {([tcl::mathfunc::min {*}$gated] + [tcl::mathfunc::max {*}$gated]) / 2.0}]
    foreach copy $free {
      if {![dict exists $done $copy]} {
        set added [tile_clock_copy_delay $copy $target $aim]
        dict set done $copy 1
        puts [format "tile_clock: %s %+.1f ps from the gated copies after %d delay buffers" $copy \
          [expr {[tile_clock_arrival [get_pins $copy/CLK]] - $target}] $added]
      }
    }
  }

  foreach tile $tiles {
    set copies [dict get $copies_of $tile]
    set moves {}
    set offset [tile_clock_offset $tile $copies $tables]

    if {$offset < -$aim} {
      set iterm [$tile findITerm clk]
      set net [$iterm getNet]
      set driver [tile_clock_driver $net]
      if {$driver ne "" && [$driver findITerm A] ne "NULL"} {
        set upper [[$driver findITerm A] getNet]
        tile_clock_edit {
          $iterm disconnect
          $iterm connect $upper
        }
        set raised [tile_clock_offset $tile $copies $tables]
        tile_clock_edit {
          $iterm disconnect
          $iterm connect $net
          if {abs($raised) < abs($offset)} {
            tile_clock_move $tile $upper
          }
        }
        if {abs($raised) < abs($offset)} {
          set offset $raised
          lappend moves earlier
        }
      }
    }

    for {set round 0} {$round < 6 && $offset > $aim} {incr round} {
      set net [[$tile findITerm clk] getNet]
      set delayed [tile_clock_delay $tile $copies $tables]
      if {$delayed < 0 && abs($delayed) > abs($offset)} {
        tile_clock_edit {tile_clock_move $tile $net}
        break
      }
      set offset $delayed
      lappend moves later
    }

    puts [format "tile_clock: %s offset %+.1f ps after %s" [$tile getName] $offset \
      [expr {[llength $moves] ? [join $moves ", "] : "no change"}]]
    if {abs($offset) > $window} {
      puts "tile_clock: [$tile getName] stays outside +-$window ps"
    }
  }
}
