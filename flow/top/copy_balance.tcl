# ---------------------------------------------------------------------------
# copy_balance.tcl  Early broadcast copies delayed towards their tiles
# ---------------------------------------------------------------------------
# The copies of a group hang on 20 to 30 leaf buffers under the group's
# clock gate. Within a leaf their arrivals lie within about 2 ps, but the
# leaves of one group spread over 12 to 21 ps at FF (run rast_signoff_76db317).
# The ECO first sets the clock pins of each group's tiles against its
# copies (tile_clock_group_trim), and this step then delays every leaf whose
# copies launch before the middle of the captures of the group's tiles: one
# to three delay buffers between the leaf buffer and its copies, beside the
# leaf. The ECO stage calls it on extracted parasitics,
# with tile_clock.tcl sourced.
#
# Two earlier forms were tried and withdrawn (builds top_balance1 and
# top_balance2, runs/rast_top_copy_balance.rst). They put the buffer in
# front of the leaf's input, or moved a late leaf up onto its driver's input
# net, so that the trunk net above the leaf changed pins, lost its wires and
# was routed again; leaves that were not edited then moved by 7 to 36 ps
# between rounds, and the groups did not settle. Here the trunk keeps its
# wires: only the leaf's own net is split, beside its driver, and leaves
# that were not edited kept their arrival within 0.1 ps (top_balance3).
#
# Each edit is tried on placement estimates for all leaves at once, one cell
# at a time and legalized, and its effect is read as the difference against the same
# estimates without it. That difference is added to the extracted arrival.
# An edit is taken only if the clock slew at every copy of the leaf stays
# within slew_limit over slew_margin, or within the leaf's slew without it,
# at the slowest corner loaded. A BUFx6f trialled at 58.5 ps at its first
# copy gave its 19 copies up to 96.6 ps at SS and 88.3 ps at TT once routed
# (run rast_signoff_33193f9), and on the 80 leaves edited there the routed
# worst-copy slew at SS was up to 1.64 times the trial's estimate, with TT
# at 0.91 times SS, so the margin is 1.5. Without the second bound the
# leaves of group A's crowded region, which estimate high, took no edit and
# their copies stayed up to 62 ps early.

# Drivers of the copies' clocks ("leaves") of each group, by group key (the
# sorted list of its tiles), with the copies of each leaf
proc copy_balance_groups {tiles} {
  set block [ord::get_db_block]
  set leaves_of {}
  set tiles_of {}
  foreach tile $tiles {
    set leaves {}
    foreach copy [tile_clock_copies $tile] {
      set driver [tile_clock_driver [[[$block findInst $copy] findITerm CLK] getNet]]
      if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
        error "copy_balance: the clock of $copy has no buffer in front of it"
      }
      dict lappend leaves [$driver getName] $copy
    }
    set key [lsort [dict keys $leaves]]
    dict set leaves_of $key $leaves
    dict lappend tiles_of $key $tile
  }
  set result {}
  dict for {key members} $tiles_of {
    dict set result $members [dict get $leaves_of $key]
  }
  return $result
}

# Arrival at FF at one copy of each leaf
proc copy_balance_arrivals {leaves} {
  set arrivals {}
  dict for {leaf copies} $leaves {
    dict set arrivals $leaf [tile_clock_arrival [get_pins [lindex $copies 0]/CLK]]
  }
  return $arrivals
}

# Worst clock slew over the copies of each leaf, the largest over the
# loaded corners
proc copy_balance_slews {leaves} {
  set slews {}
  dict for {leaf copies} $leaves {
    dict set slews $leaf [tcl::mathfunc::max {*}[lmap copy $copies {get_property [get_pins $copy/CLK] slew_max}]]
  }
  return $slews
}

# Runs SCRIPT with the dont_touch flag of INST cleared, since the delay
# buffers of the ungated copies are leaves too
proc copy_balance_touch {inst script} {
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set result [uplevel 1 $script]
  $inst setDoNotTouch $held
  return $result
}

# A delay buffer between the current driver of the copies of LEAF (the copy
# FIRST names one of them) and all the loads of its net, beside the driver
proc copy_balance_add {first cell name} {
  set block [ord::get_db_block]
  set net [[[$block findInst $first] findITerm CLK] getNet]
  set driver [tile_clock_driver $net]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  lassign [$driver getLocation] x y
  copy_balance_touch $driver {
    insert_buffer -buffer_cell $cell -load_pins $loads \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $name -net_name $name
  }
}

# The buffer that drives FIRST's clock net is taken out again, its loads
# back on its input net
proc copy_balance_undo {first} {
  set block [ord::get_db_block]
  set net [[[$block findInst $first] findITerm CLK] getNet]
  set buffer [tile_clock_driver $net]
  set upper [[$buffer findITerm A] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $upper
    }
  }
  $buffer setDoNotTouch 0
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

# Each group's leaves and their distance from the group's target, on the
# parasitics loaded now: {tiles leaves target errors first_capture}. The target is the
# middle of the captures of the group's tiles, the centre of the band in
# which a copy lies within the window of every tile it feeds.
proc copy_balance_state {tiles tables {tag ""}} {
  set state {}
  dict for {members leaves} [copy_balance_groups $tiles] {
    set captures [lmap tile $members {tile_clock_capture $tile $tables}]
    set target [expr {([tcl::mathfunc::min {*}$captures] + [tcl::mathfunc::max {*}$captures]) / 2.0}]
    set arrivals [copy_balance_arrivals $leaves]
    set errors {}
    dict for {leaf arrival} $arrivals {
      dict set errors $leaf [expr {$arrival - $target}]
    }
    lappend state [list $members $leaves $target $errors [tcl::mathfunc::min {*}$captures]]
    if {$tag ne ""} {
      set values [dict values $arrivals]
      puts [format "copy_balance: %s group of %d leaves, captures %.1f to %.1f ps, target %.1f ps, leaves %.1f to %.1f ps" \
        $tag [dict size $leaves] [tcl::mathfunc::min {*}$captures] [tcl::mathfunc::max {*}$captures] $target \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
  }
  return $state
}

# Leaves more than TOL ps before their target
proc copy_balance_pending {tiles tables tol} {
  set count 0
  foreach group [copy_balance_state $tiles $tables] {
    dict for {leaf error} [lindex $group 3] {
      if {$error < -$tol} {
        incr count
      }
    }
  }
  return $count
}

# One pass. Leaves more than TOL ps before their group's target get the one
# to three delay buffers that bring them closest to it, if that brings them
# closer by more than SPARE. Two leaves of group A 6 ps early took a buffer
# trialled at +5.9 and +5.2 ps and came out at +17.4 and +16.1 ps (run
# rast_signoff_621f00d), so an edit that gains less than the misjudgement
# is not taken. The routed buffers added more than their trials (build
# top_balance3: 2.8 to 4.0 ps on average by cell, up to 9 ps), so an added
# buffer counts BIAS ps more than its trial, and an edit is taken only if
# its copies, SPARE ps later still, launch within WINDOW of the group's
# first capture: one leaf of group C came 9 ps after its trial and put a
# copy 17.3 ps after u_tile_8's capture (build top_balance7). Late leaves
# are left alone: a
# trial that took out or swapped the last buffer of a leaf that had come
# out late misjudged it, and the latest copy moved 2.5 ps later still
# (build top_balance6). Returns the number of leaves edited. TAG names the
# new buffers and nets. The caller reads the extracted parasitics again
# afterwards.
proc copy_balance {tiles tables tol bias spare window cells tag {slew_limit 60.0} {slew_margin 1.5}} {
  set first {}
  set copies_of {}
  set errors {}
  set limits {}
  set early {}
  foreach group [copy_balance_state $tiles $tables $tag] {
    lassign $group members leaves target group_errors first_capture
    dict for {leaf error} $group_errors {
      if {$error < -$tol} {
        dict set first $leaf [lindex [dict get $leaves $leaf] 0]
        dict set copies_of $leaf [dict get $leaves $leaf]
        dict set errors $leaf $error
        dict set limits $leaf [expr {$first_capture + $window - $spare - $target}]
        lappend early $leaf
      }
    }
  }
  if {![dict size $first]} {
    return 0
  }
  set samples {}
  dict for {leaf copy} $first {
    dict set samples $leaf [list $copy]
  }

  estimate_parasitics -placement
  set base [copy_balance_arrivals $samples]
  set base_slew [copy_balance_slews $copies_of]

  # Trials after every early leaf: each cell once or twice, and once or
  # twice ahead of the strongest cell, which then drives the copies. The
  # weak cells give the delay, and the strong one keeps a leaf of 20 to 25
  # copies within the slew limit, where a lone BUFx6f gave 68 to 81 ps at
  # TT once routed (builds of 25 December).
  set strong [lindex $cells end]
  set chains {}
  foreach cell $cells {
    lappend chains [list $cell] [list $cell $cell]
    if {$cell ne $strong} {
      lappend chains [list $cell $strong] [list $cell $cell $strong]
    }
  }
  set best {}
  dict for {leaf error} $errors {
    dict set best $leaf [list keep $error]
  }
  set places [tile_clock_places]
  foreach chain $chains {
    foreach leaf $early {
      set count 0
      foreach stage $chain {
        copy_balance_add [dict get $first $leaf] $stage ${leaf}_trial[incr count]
      }
    }
    detailed_placement -incremental
    estimate_parasitics -placement
    set trial [copy_balance_arrivals $samples]
    set trial_slew [copy_balance_slews $copies_of]
    foreach leaf $early {
      set left [expr {[dict get $errors $leaf] + [dict get $trial $leaf] - [dict get $base $leaf] + $bias}]
      set gain [expr {[lindex [dict get $best $leaf] 0] eq "keep" ? $spare : 0.0}]
      set sharp [expr {[dict get $trial_slew $leaf] <= max($slew_limit / $slew_margin, [dict get $base_slew $leaf])}]
      if {abs($left) + $gain < abs([lindex [dict get $best $leaf] 1]) && $left <= [dict get $limits $leaf]
          && $sharp} {
        dict set best $leaf [list [list add $chain] $left]
      }
      foreach stage $chain {
        copy_balance_undo [dict get $first $leaf]
      }
    }
    tile_clock_restore $places
  }

  # The edits that stay
  set edits 0
  dict for {leaf choice} $best {
    lassign $choice action left
    set before [dict get $errors $leaf]
    set copy [dict get $first $leaf]
    switch [lindex $action 0] {
      keep {
        puts [format "copy_balance: %s %s stays at %+.1f ps" $tag $leaf $before]
        continue
      }
      add {
        set count 0
        foreach stage [lindex $action 1] {
          set_dont_touch [copy_balance_add $copy $stage ${leaf}_${tag}_[incr count]]
        }
        set what "behind [join [lindex $action 1] { and }]"
      }
    }
    incr edits
    puts [format "copy_balance: %s %s %s, from %+.1f to %+.1f ps with the bias" $tag $leaf $what $before $left]
  }
  detailed_placement -incremental
  estimate_parasitics -placement
  return $edits
}
