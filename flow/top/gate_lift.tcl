# ---------------------------------------------------------------------------
# gate_lift.tcl  Late gated clock branches moved up the tree
# ---------------------------------------------------------------------------
# The tree builder hangs each clock gate on a leaf and builds the gated
# branch below it, so those registers come 30 to 60 ps after the rest at FF.
# On port paths that is a hold miss against budgets counted from the mean
# arrival, and hold repair there costs setup. Each late gate is moved up the
# tree one level at a time while its farthest register comes closer to the
# mean. The broadcast copies' gates are left to the tile clock trim, which
# sets them against the tile clock pins.

proc gate_lift_arrival {pin} {
  with_output_to_variable text {report_arrival -scene fast -digits 3 $pin}
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

proc gate_lift_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Register clock pins behind a gate, through the buffers of its branch
proc gate_lift_sinks {gate} {
  set sinks {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "CLK"} {
        lappend sinks "[$inst getName]/CLK"
      } elseif {[$inst findITerm Y] ne "NULL"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $sinks
}

proc gate_lift_times {pins} {
  set times {}
  foreach pin $pins {
    set time [gate_lift_arrival [get_pins $pin]]
    if {$time ne ""} {
      lappend times $time
    }
  }
  return $times
}

proc gate_lift_mean {pins} {
  set times [gate_lift_times $pins]
  if {![llength $times]} {
    return ""
  }
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# Largest distance of a gate's registers from the mean, signed by its side
proc gate_lift_reach {pins mean} {
  set times [gate_lift_times $pins]
  if {![llength $times]} {
    return ""
  }
  set early [expr {[tcl::mathfunc::min {*}$times] - $mean}]
  set late [expr {[tcl::mathfunc::max {*}$times] - $mean}]
  expr {abs($early) > abs($late) ? $early : $late}
}

# Worst slack at the data pins of a gate's registers
proc gate_lift_slack {sinks kind} {
  set worst 1e9
  foreach sink $sinks {
    set pin [get_pins [string map {/CLK /D} $sink]]
    if {[llength $pin]} {
      set worst [expr {min($worst, [get_property $pin slack_$kind])}]
    }
  }
  return $worst
}

proc gate_lift {limit reach_limit} {
  estimate_parasitics -placement
  set block [ord::get_db_block]

  # Mean arrival of every register of clk at FF
  set all {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] ne "NULL" && ![[$inst getMaster] isBlock]} {
      lappend all "[$inst getName]/CLK"
    }
  }
  set mean [gate_lift_mean $all]
  if {$mean eq ""} {
    error "gate_lift: no register arrival of clk"
  }
  puts [format "gate_lift: %d registers, mean arrival %.1f ps at FF" [llength $all] $mean]

  set lifted 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]] || [string match u_broadcast.* [$gate getName]]} {
      continue
    }
    set sinks [gate_lift_sinks $gate]
    if {![llength $sinks]} {
      continue
    }
    set late [gate_lift_reach $sinks $mean]
    if {$late eq "" || $late <= $limit} {
      continue
    }
    set start $late
    set levels 0
    set iterm [$gate findITerm CLK]
    for {set step 0} {$step < 4} {incr step} {
      set net [$iterm getNet]
      set driver [gate_lift_driver $net]
      if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
        break
      }
      set upper [[$driver findITerm A] getNet]
      $iterm disconnect
      $iterm connect $upper
      estimate_parasitics -placement
      set raised [gate_lift_reach $sinks $mean]

      # A gate whose enable comes from a port (the triangle queue's) lost
      # up to 300 ps of setup on the enable by a lift, so a lift must leave
      # the enable and the registers with setup slack
      set setup [expr {min([gate_lift_slack $sinks max], [get_property [get_pins [$gate getName]/ENA] slack_max])}]
      if {$raised eq "" || abs($raised) >= abs($late) || $setup < 0} {
        $iterm disconnect
        $iterm connect $net
        estimate_parasitics -placement
        break
      }
      set late $raised
      incr levels
      if {$late <= $limit} {
        break
      }
    }
    if {$levels} {
      incr lifted
      puts [format "gate_lift: %s %d sinks from %+.1f to %+.1f ps after %d levels" [$gate getName] \
        [llength $sinks] $start $late $levels]
    }
  }
  puts "gate_lift: $lifted gates moved up the tree"

  # Gates whose registers still miss hold, as on paths from input ports,
  # go up further while hold improves, their enable and registers keep
  # setup slack and the registers come no earlier than reach_limit before
  # the mean at FF. The triangle queue's tail gate went two levels up
  # without that limit, and its registers came -60.1 ps from the mean at
  # SS, where port skew is judged (50 ps at most), against -39.8 ps at FF
  # on the ECO's estimate and -32.4 ps on the final extraction (run
  # rast_signoff_33193f9): SS reads 1.5 to 1.9 times FF. 25 ps at FF is 38
  # to 47 ps at SS. Hold of those port paths is left to the repair, which
  # pads the inputs.
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]] || [string match u_broadcast.* [$gate getName]]} {
      continue
    }
    set sinks [gate_lift_sinks $gate]
    if {![llength $sinks]} {
      continue
    }
    set hold [gate_lift_slack $sinks min]
    if {$hold >= 0} {
      continue
    }
    set start $hold
    set levels 0
    set iterm [$gate findITerm CLK]
    for {set step 0} {$step < 4} {incr step} {
      set net [$iterm getNet]
      set driver [gate_lift_driver $net]
      if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
        break
      }
      $iterm disconnect
      $iterm connect [[$driver findITerm A] getNet]
      estimate_parasitics -placement
      set raised [gate_lift_slack $sinks min]
      set setup [expr {min([gate_lift_slack $sinks max], [get_property [get_pins [$gate getName]/ENA] slack_max])}]
      set reach [gate_lift_reach $sinks $mean]
      if {$raised <= $hold || $setup < 0 || $reach eq "" || $reach < -$reach_limit} {
        puts [format "gate_lift: %s stays, a level up gives hold %.1f ps, setup %.1f ps and reach %s ps" [$gate getName] \
          $raised $setup [expr {$reach eq "" ? "none" : [format %+.1f $reach]}]]
        $iterm disconnect
        $iterm connect $net
        estimate_parasitics -placement
        break
      }
      set hold $raised
      incr levels
      if {$hold >= 0} {
        break
      }
    }
    puts [format "gate_lift: %s hold from %.1f to %.1f ps after %d more levels" [$gate getName] $start $hold $levels]
  }
}

# Gates whose enable misses setup, as the triangle queue's from tri_valid,
# go down their branch one buffer at a time while the enable gains, their
# registers keep setup and come no later than reach_limit after the mean at
# FF (port registers must lie within 50 ps of it). Hold of the registers'
# port paths is left to the repair, which pads the inputs.
proc gate_lower {reach_limit} {
  set block [ord::get_db_block]

  # The gated registers of a port must stay within the port skew window
  set all {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] ne "NULL" && ![[$inst getMaster] isBlock]} {
      lappend all "[$inst getName]/CLK"
    }
  }
  set mean [gate_lift_mean $all]
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]] || [string match u_broadcast.* [$gate getName]]} {
      continue
    }
    set enable [get_pins [$gate getName]/ENA]
    set start [get_property $enable slack_max]
    if {$start >= 0} {
      continue
    }
    set sinks [gate_lift_sinks $gate]
    set slack $start
    set levels 0
    set iterm [$gate findITerm CLK]
    for {set step 0} {$step < 4 && $slack < 0} {incr step} {
      set net [$iterm getNet]
      set lower ""
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[$load isInputSignal] && [$inst findITerm Y] ne "NULL" && [[$inst findITerm Y] getNet] ne "NULL"
            && [string match BUF* [[$inst getMaster] getName]]} {
          set lower [[$inst findITerm Y] getNet]
          break
        }
      }
      if {$lower eq ""} {
        break
      }
      $iterm disconnect
      $iterm connect $lower
      estimate_parasitics -placement
      set lowered [get_property $enable slack_max]
      set setup [gate_lift_slack $sinks max]
      set reach [gate_lift_reach $sinks $mean]
      if {$lowered <= $slack || $setup < 0 || $reach eq "" || $reach > $reach_limit} {
        $iterm disconnect
        $iterm connect $net
        estimate_parasitics -placement
        break
      }
      set slack $lowered
      incr levels
    }
    puts [format "gate_lift: %s enable setup from %.1f to %.1f ps after %d levels down" [$gate getName] $start $slack $levels]
  }
}
