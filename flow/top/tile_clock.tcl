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
# every edit is routed at once. On the extracted routed database the ECO
# stage sets the four pins of each group together instead
# (tile_clock_group_trim).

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
# copies, so that the worst copy sits as close as it can
proc tile_clock_offset {tile copies tables} {
  set pin [get_pins [$tile getName]/clk]
  set slew [get_property $pin slew_max]
  set inside [expr {([tile_clock_look_up [lindex $tables 0] $slew] + [tile_clock_look_up [lindex $tables 1] $slew]) / 2.0}]
  set launches [lmap copy $copies {tile_clock_arrival [get_pins $copy/CLK]}]
  set middle [expr {([tcl::mathfunc::min {*}$launches] + [tcl::mathfunc::max {*}$launches]) / 2.0}]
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

# ===========================================================================
# Trim of a group's pins together
# ===========================================================================

# First-stage capture of a tile at FF
proc tile_clock_capture {tile tables} {
  set pin [get_pins [$tile getName]/clk]
  set slew [get_property $pin slew_max]
  set inside [expr {([tile_clock_look_up [lindex $tables 0] $slew] + [tile_clock_look_up [lindex $tables 1] $slew]) / 2.0}]
  expr {[tile_clock_arrival $pin] + $inside}
}

# Cell places, so that a trial's legalization can be taken back
proc tile_clock_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places $inst [list {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

proc tile_clock_restore {places} {
  dict for {inst place} $places {
    lassign $place x y orient
    if {[$inst getOrient] ne $orient} {
      $inst setOrient $orient
    }
    if {[list {*}[$inst getLocation]] ne [list $x $y]} {
      $inst setLocation $x $y
    }
  }
}

# Tiles that share their copies, with the latest and earliest copy and each
# tile's capture on the parasitics loaded now
proc tile_clock_groups {tiles tables} {
  set groups {}
  foreach tile $tiles {
    dict lappend groups [lsort [tile_clock_copies $tile]] $tile
  }
  set result {}
  dict for {copies members} $groups {
    set launches [lmap copy $copies {tile_clock_arrival [get_pins $copy/CLK]}]
    lappend result [list $members [tcl::mathfunc::max {*}$launches] [tcl::mathfunc::min {*}$launches] \
                      [lmap tile $members {tile_clock_capture $tile $tables}]]
  }
  return $result
}

# Worst copy against a capture that a group can reach: its latest copy
# after its first capture, or its earliest copy before its last capture.
# The copy balance brings an early copy to within RESIDUAL of the middle of
# the captures, but by at most REACH ps (three delay buffers).
proc tile_clock_group_cost {latest earliest captures residual reach} {
  set first [tcl::mathfunc::min {*}$captures]
  set last [tcl::mathfunc::max {*}$captures]
  set balanced [expr {min(($first + $last) / 2.0 - $residual, $earliest + $reach)}]
  expr {max($latest - $first, $last - $balanced)}
}

# Clock slew at the pins of TILES, the largest over the loaded corners. With
# BEFORE, the slews from an earlier call, whether each pin stays within the
# clock slew limit over the copy balance's margin, 60 / 1.5 ps, or within
# its slew before the edit. Sign-off judges register pins only, but a
# resized leaf of group A that passed a limit of 60 ps at its trial gave
# two tile pins 84 ps at SS and 59 ps at TT once routed.
proc tile_clock_sharp {tiles {before ""}} {
  set slews [lmap tile $tiles {get_property [get_pins [$tile getName]/clk] slew_max}]
  if {$before eq ""} {
    return $slews
  }
  foreach slew $slews old $before {
    if {$slew > max(60.0 / 1.5, $old)} {
      return 0
    }
  }
  return 1
}

# Edits of one pin and their change of its capture, read on placement
# estimates against the pin without the edit. A delay buffer is legalized
# before it is read: the spot beside a pin of group A is taken by the
# group's copies, and buffers placed there without legalization landed 25
# to 36 um away once placed and added 20 to 35 ps against trials of 7 to
# 12 ps (build of run rast_signoff_7eeb782).
proc tile_clock_options {tile tables cells} {
  set name [$tile getName]
  set iterm [$tile findITerm clk]
  set net [$iterm getNet]
  estimate_parasitics -placement
  set base [tile_clock_capture $tile $tables]
  set sharp [tile_clock_sharp [list $tile]]
  set options [list none 0.0]
  set places [tile_clock_places]
  foreach cell $cells {
    insert_buffer -buffer_cell $cell -load_pins [get_pins $name/clk] -location [tile_clock_spot $tile] \
      -buffer_name ${name}_clock_trial -net_name ${name}_clock_trial
    detailed_placement -incremental
    estimate_parasitics -placement
    if {[tile_clock_sharp [list $tile] $sharp]} {
      lappend options $cell [expr {[tile_clock_capture $tile $tables] - $base}]
    }
    tile_clock_move $tile $net
    tile_clock_restore $places
  }

  set driver [tile_clock_driver $net]
  if {$driver ne "" && [$driver findITerm A] ne "NULL"} {
    $iterm disconnect
    $iterm connect [[$driver findITerm A] getNet]
    estimate_parasitics -placement
    if {[tile_clock_sharp [list $tile] $sharp]} {
      lappend options up [expr {[tile_clock_capture $tile $tables] - $base}]
    }
    $iterm disconnect
    $iterm connect $net
  }
  return $options
}

# Other sizes of the buffers that drive only the group's clock pins, and
# the change of each member's capture, read on placement estimates. They
# move a pin by a few ps, where a delay buffer beside it adds 15 to 30.
proc tile_clock_resizes {members tables cells} {
  set drivers {}
  foreach tile $members {
    set driver [tile_clock_driver [[$tile findITerm clk] getNet]]
    if {$driver eq "" || [$driver findITerm A] eq "NULL" || [dict exists $drivers $driver]} {
      continue
    }
    set own 1
    foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ni $members} {
        set own 0
      }
    }
    if {$own} {
      dict set drivers $driver 1
    }
  }

  estimate_parasitics -placement
  set base [lmap tile $members {tile_clock_capture $tile $tables}]
  set sharp [tile_clock_sharp $members]
  set places [tile_clock_places]
  set resizes {}
  foreach driver [dict keys $drivers] {
    set name [$driver getName]
    set master [[$driver getMaster] getName]
    set held [$driver isDoNotTouch]
    $driver setDoNotTouch 0
    set choices [list none [lmap tile $members {expr 0.0}]]
    foreach cell $cells {
      if {$cell eq $master} {
        continue
      }
      replace_cell $name $cell
      detailed_placement -incremental
      estimate_parasitics -placement
      if {[tile_clock_sharp $members $sharp]} {
        lappend choices $cell [lmap tile $members capture $base {expr {[tile_clock_capture $tile $tables] - $capture}}]
      }
      replace_cell $name $master
      tile_clock_restore $places
    }
    $driver setDoNotTouch $held
    lappend resizes $driver $choices
  }
  return $resizes
}

# Launch of the earliest and latest copy of a group, on the parasitics
# loaded now
proc tile_clock_launches {copies} {
  set launches [lmap copy $copies {tile_clock_arrival [get_pins $copy/CLK]}]
  list [tcl::mathfunc::min {*}$launches] [tcl::mathfunc::max {*}$launches]
}

# Stronger cells for the buffer that drives the leaves of the group's
# copies, and the change of the earliest and latest copy, read on placement
# estimates. Group A's leaves hang on one BUFx8 across 70 um, and the far
# ones launch up to 35 ps after the near ones (build of run
# rast_signoff_7eeb782).
proc tile_clock_trunks {members cells} {
  set copies [tile_clock_copies [lindex $members 0]]
  set inputs {}
  foreach copy $copies {
    set leaf [tile_clock_driver [[[[ord::get_db_block] findInst $copy] findITerm CLK] getNet]]
    if {$leaf ne "" && [$leaf findITerm A] ne "NULL"} {
      dict set inputs [[$leaf findITerm A] getNet] 1
    }
  }
  set trunk ""
  set most 0
  dict for {net flag} $inputs {
    set loads [llength [$net getITerms]]
    if {$loads > $most} {
      set most $loads
      set trunk [tile_clock_driver $net]
    }
  }
  set choices [list none 0.0 0.0]
  if {$trunk eq "" || [$trunk findITerm A] eq "NULL"} {
    return [list $trunk $choices]
  }

  estimate_parasitics -placement
  lassign [tile_clock_launches $copies] earliest latest
  set name [$trunk getName]
  set master [[$trunk getMaster] getName]
  set held [$trunk isDoNotTouch]
  set places [tile_clock_places]
  $trunk setDoNotTouch 0
  foreach cell $cells {
    if {$cell eq $master} {
      continue
    }
    replace_cell $name $cell
    detailed_placement -incremental
    estimate_parasitics -placement
    lassign [tile_clock_launches $copies] first last
    lappend choices $cell [expr {$first - $earliest}] [expr {$last - $latest}]
    replace_cell $name $master
    tile_clock_restore $places
  }
  $trunk setDoNotTouch $held
  list $trunk $choices
}

# Groups whose cost exceeds LIMIT on the parasitics loaded now
proc tile_clock_groups_pending {tiles tables residual reach limit} {
  set count 0
  foreach group [tile_clock_groups $tiles $tables] {
    lassign $group members latest earliest captures
    if {[tile_clock_group_cost $latest $earliest $captures $residual $reach] > $limit} {
      incr count
    }
  }
  return $count
}

# Each group over LIMIT takes the set of pin edits, at most one a pin, that
# gives it the lowest cost, if that gains at least GAIN ps. Pins of a group
# are judged together: single pins set against the latest copy each took a
# buffer that overshot by a different amount, and the four captures of
# group A ended 36 ps apart. Returns the number of edits. The caller reads
# the extracted parasitics again afterwards.
proc tile_clock_group_trim {tiles tables cells trunk_cells residual reach limit gain tag} {
  set edits 0
  foreach group [tile_clock_groups $tiles $tables] {
    lassign $group members latest earliest captures
    set cost [tile_clock_group_cost $latest $earliest $captures $residual $reach]
    if {$cost <= $limit} {
      continue
    }
    set options [lmap tile $members {tile_clock_options $tile $tables $cells}]

    set picks {{}}
    foreach choices $options {
      set longer {}
      foreach pick $picks {
        foreach {edit delta} $choices {
          lappend longer [linsert $pick end [list $edit $delta]]
        }
      }
      set picks $longer
    }
    set resizes [tile_clock_resizes $members $tables $cells]
    set sizes {{}}
    foreach {driver choices} $resizes {
      set longer {}
      foreach size $sizes {
        foreach {cell deltas} $choices {
          lappend longer [linsert $size end [list $driver $cell $deltas]]
        }
      }
      set sizes $longer
    }

    # The pin edits alone, then the drivers' sizes on top of the best of
    # them or of none. A stronger trunk moves every copy of the group, and
    # with it their paths into the tiles, so it is tried only where the pins
    # cannot bring the group within its limit.
    set best_cost $cost
    set best_count 0
    set best [lindex $picks 0]
    set best_size {}
    set best_trunk none
    set trunk ""
    set trunk_choices {none 0.0 0.0}
    while {[llength $trunk_choices]} {
      set trunk_choices [lassign $trunk_choices trunk_cell early_shift late_shift]
      set first_copy [expr {$earliest + $early_shift}]
      set last_copy [expr {$latest + $late_shift}]
      set extra [expr {$trunk_cell ne "none"}]
      set trunk_best ""
      set trunk_best_cost ""
      foreach pick $picks {
        set moved [lmap capture $captures choice $pick {expr {$capture + [lindex $choice 1]}}]
        set trial [tile_clock_group_cost $last_copy $first_copy $moved $residual $reach]
        if {$trunk_best eq "" || $trial < $trunk_best_cost} {
          set trunk_best $pick
          set trunk_best_cost $trial
        }
      }
      foreach pick [list $trunk_best [lindex $picks 0]] {
        set count [expr {[llength [lsearch -all -inline -not -index 0 $pick none]] + $extra}]
        set pinned [lmap capture $captures choice $pick {expr {$capture + [lindex $choice 1]}}]
        set raised {}
        foreach tile $members choice $pick {
          if {[lindex $choice 0] eq "up"} {
            lappend raised [tile_clock_driver [[$tile findITerm clk] getNet]]
          }
        }
        foreach size $sizes {
          set moved $pinned
          set resized 0
          # A pin that moves up leaves its driver, which may then go, so
          # that driver keeps its size
          set clash 0
          foreach change $size {
            lassign $change driver cell deltas
            if {$cell ne "none"} {
              set moved [lmap capture $moved delta $deltas {expr {$capture + $delta}}]
              incr resized
              if {$driver in $raised} {
                set clash 1
              }
            }
          }
          if {$clash} {
            continue
          }
          set trial [tile_clock_group_cost $last_copy $first_copy $moved $residual $reach]
          if {$trial < $best_cost - 0.05 || (abs($trial - $best_cost) <= 0.05 && $count + $resized < $best_count)} {
            set best_cost $trial
            set best_count [expr {$count + $resized}]
            set best $pick
            set best_size $size
            set best_trunk $trunk_cell
          }
        }
      }
      if {$trunk_cell eq "none" && $trunk eq "" && $best_cost > $limit} {
        lassign [tile_clock_trunks $members $trunk_cells] trunk choices
        set trunk_choices [lrange $choices 3 end]
      }
    }
    puts [format "tile_clock: %s group %s, latest copy %.1f ps, captures %s ps, cost %.1f ps, best %.1f ps with %d edits" \
      $tag [join [lmap tile $members {$tile getName}] ,] $latest \
      [join [lmap capture $captures {format %.1f $capture}] ,] $cost $best_cost $best_count]
    if {$best_cost > $cost - $gain} {
      continue
    }

    foreach tile $members choice $best {
      lassign $choice edit delta
      set name [$tile getName]
      set net [[$tile findITerm clk] getNet]
      switch $edit {
        none {
          continue
        }
        up {
          tile_clock_move $tile [[[tile_clock_driver $net] findITerm A] getNet]
        }
        default {
          set_dont_touch [insert_buffer -buffer_cell $edit -load_pins [get_pins $name/clk] \
                            -location [tile_clock_spot $tile] -buffer_name ${name}_clock_$tag -net_name ${name}_clock_$tag]
          detailed_placement -incremental
        }
      }
      incr edits
      puts [format "tile_clock: %s %s clock pin %s, %+.1f ps on the trial" $tag $name \
        [expr {$edit eq "up" ? "one level up" : "behind $edit"}] $delta]
    }
    if {$best_trunk ne "none"} {
      set held [$trunk isDoNotTouch]
      $trunk setDoNotTouch 0
      replace_cell [$trunk getName] $best_trunk
      $trunk setDoNotTouch $held
      detailed_placement -incremental
      incr edits
      puts [format "tile_clock: %s %s, driver of the leaves of the copies, resized to %s" $tag [$trunk getName] $best_trunk]
    }
    foreach change $best_size {
      lassign $change driver cell deltas
      if {$cell eq "none"} {
        continue
      }
      set held [$driver isDoNotTouch]
      $driver setDoNotTouch 0
      replace_cell [$driver getName] $cell
      $driver setDoNotTouch $held
      detailed_placement -incremental
      incr edits
      puts [format "tile_clock: %s %s resized to %s, %s ps on the trial" $tag [$driver getName] $cell \
        [join [lmap delta $deltas {format %+.1f $delta}] ,]]
    }
  }
  estimate_parasitics -placement
  return $edits
}
