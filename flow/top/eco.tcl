# ---------------------------------------------------------------------------
# eco.tcl  Timing repair on the routed top, then reroute
# ---------------------------------------------------------------------------
# Environment: ECO_ODB, ECO_OUT, ECO_SDC, ECO_SPEF, ECO_DRC, ECO_LEFS, SLOW_LIBS,
# FAST_LIBS, SET_RC, RCX_RULES, DONT_USE_CELLS, ECO_HOLD_CELLS,
# ECO_SETUP_MARGIN, ECO_HOLD_MARGIN, ECO_FILL_CELLS, and FAST_LIB_FILES, TILE_CLOCK_WINDOW,
# TILE_CLOCK_DELAY_CELLS and TOP_FLOW_DIR for the tile clock trim, and
# LAYOUT_HOOKS.

source $::env(LAYOUT_HOOKS)

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_ODB)
source $::env(SET_RC)

# Extracted parasitics, one read for each corner. Extraction runs in
# OpenROAD on a DEF of the design, as in sign-off, since the layout tool's
# own extraction read about 10% more wire capacitance (13.7 ps of setup and
# 1.1 ps of hold at FF on the routed top).
proc eco_extract {file} {
  write_def $file.def
  set ::env(EXTRACT_LEFS) $::env(ECO_LEFS)
  set ::env(EXTRACT_DEF) $file.def
  set ::env(EXTRACT_SPEF) $file
  exec openroad -no_init -threads 4 -exit $::env(TOP_FLOW_DIR)/../scripts/extract_spef.tcl > $file.log 2>@1
  foreach corner {slow fast} {
    read_spef -corner $corner $file
  }
  file delete $file.def
}

proc eco_report {stage} {
  puts [format "eco: %s setup %.1f ps (TNS %.1f) hold %.1f ps (TNS %.1f)" $stage \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
}

# The constraints follow the parasitics, as in sign-off, since the port
# budgets take their reference register from the built and extracted tree
eco_extract $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells $::env(ECO_HOLD_CELLS)]

eco_report routed

# Clock gates whose enable misses setup on the extracted database go one
# buffer down their branch in the first round, where the placement estimate
# shows the enable gaining, the gated registers keeping setup and coming no
# later than 30 ps after the mean arrival at FF, the limit of the lowering
# after the tree. Hold of those registers is left to the repair below. The
# limit keeps port registers, such as the triangle queue's head registers
# behind their gate, inside the 50 ps port skew window of sign-off.
source $::env(TOP_FLOW_DIR)/gate_lift.tcl
proc eco_gate_lower {margin reach_limit} {
  set late {}
  foreach gate [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]] || [string match u_broadcast.* [$gate getName]]} {
      continue
    }
    set slack [get_property [get_pins [$gate getName]/ENA] slack_max]
    if {$slack < $margin} {
      lappend late $gate $slack
    }
  }
  if {![llength $late]} {
    return 0
  }

  # The lowered gate's registers must stay within reach_limit of the mean
  # arrival at FF, as after the tree (post_cts.tcl), since port registers
  # must lie within 50 ps of it at every corner
  set all {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm CLK] ne "NULL" && ![[$inst getMaster] isBlock]} {
      lappend all "[$inst getName]/CLK"
    }
  }
  set mean [gate_lift_mean $all]
  foreach {gate slack} $late {
    set enable [get_pins [$gate getName]/ENA]
    set iterm [$gate findITerm CLK]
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
      continue
    }
    set sinks [gate_lift_sinks $gate]
    estimate_parasitics -placement
    set before [get_property $enable slack_max]
    $iterm disconnect
    $iterm connect $lower
    estimate_parasitics -placement
    set after [get_property $enable slack_max]
    set setup [gate_lift_slack $sinks max]
    set reach [gate_lift_reach $sinks $mean]
    if {$after <= $before || $setup < 0 || $reach eq "" || $reach > $reach_limit} {
      $iterm disconnect
      $iterm connect $net
      estimate_parasitics -placement
      puts [format "eco: %s stays, one level down gives its enable %+.1f ps and its registers a reach of %s ps" \
              [$gate getName] [expr {$after - $before}] [expr {$reach eq "" ? "none" : [format %+.1f $reach]}]]
      continue
    }
    puts [format "eco: %s one level down, enable %.1f ps gains %.1f ps, registers reach %+.1f ps" \
            [$gate getName] $slack [expr {$after - $before}] $reach]
  }
  return [llength $late]
}

# Worst setup slack of the paths that a gate's registers launch
proc eco_launch_slack {sinks} {
  set worst 1e9
  foreach sink $sinks {
    set pin [get_pins [string map {/CLK /QN} $sink]]
    if {[llength $pin]} {
      set worst [expr {min($worst, [get_property $pin slack_max])}]
    }
  }
  return $worst
}

# Clock gates whose registers launch paths that miss setup, behind a gated
# branch that comes late, go one buffer up their branch in a round that
# starts with a setup miss, where the placement estimate shows the launch
# gaining and the registers'
# own inputs and the enable keeping setup, and the registers stay within
# reach_limit of the mean arrival at FF (port registers among them). Hold
# is left to the repair below.
proc eco_gate_raise {reach_limit} {
  set block [ord::get_db_block]
  set early {}
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]] || [string match u_broadcast.* [$gate getName]]} {
      continue
    }
    set sinks [gate_lift_sinks $gate]
    if {[llength $sinks] && [eco_launch_slack $sinks] < 0} {
      lappend early $gate $sinks
    }
  }
  if {![llength $early]} {
    return 0
  }
  set all {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] ne "NULL" && ![[$inst getMaster] isBlock]} {
      lappend all "[$inst getName]/CLK"
    }
  }
  set mean [gate_lift_mean $all]
  set raised 0
  foreach {gate sinks} $early {
    set iterm [$gate findITerm CLK]
    set net [$iterm getNet]
    set driver [gate_lift_driver $net]
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
      continue
    }
    estimate_parasitics -placement
    set before [eco_launch_slack $sinks]
    $iterm disconnect
    $iterm connect [[$driver findITerm A] getNet]
    estimate_parasitics -placement
    set after [eco_launch_slack $sinks]
    set setup [expr {min([gate_lift_slack $sinks max], [get_property [get_pins [$gate getName]/ENA] slack_max])}]
    set reach [gate_lift_reach $sinks $mean]
    if {$after <= $before || $setup < 0 || $reach eq "" || abs($reach) > $reach_limit} {
      $iterm disconnect
      $iterm connect $net
      estimate_parasitics -placement
      puts [format "eco: %s stays, one level up gives its launch %+.1f ps, its inputs and enable %.1f ps" \
              [$gate getName] [expr {$after - $before}] $setup]
      continue
    }
    incr raised
    puts [format "eco: %s one level up, launch %.1f ps gains %.1f ps, registers reach %+.1f ps" \
            [$gate getName] $before [expr {$after - $before}] $reach]
  }
  return $raised
}

# Tile clock pins on extracted parasitics. Routed clock wires moved the
# tiles of two groups 20 to 30 ps late against their copies, against the
# global-route estimate that the last trim used.
source $::env(TOP_FLOW_DIR)/tile_clock.tcl
set file [open [tile_clock_view]]
set lines [split [read $file] \n]
close $file
set tables [list [tile_clock_table $lines min_clock_tree_path] [tile_clock_table $lines max_clock_tree_path]]
set block [ord::get_db_block]
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend tiles $inst
  }
}
proc eco_net_pins {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}

# The pins of each group are set together against the group's copies
# (tile_clock_group_trim): a group whose latest copy comes more than the
# limit after its first capture, or whose captures lie too far apart for
# the balance to bring every early copy within the limit of its last
# capture, takes the set of pin edits that serves it best. Once the pins
# stand, the leaves of the early copies are delayed towards the middle of
# the captures of their group's tiles (copy_balance.tcl). Pins change in
# three rounds at most, and the copies in three more. A round edits either,
# never both. Every round repairs setup and hold, routes the touched nets
# again and extracts, and a last round can win back what the clock edits
# cost. Rounds end once every group and every leaf is within its aim and
# timing is met.

# Buffers and gates of the clock tree are held in place through the ECO's
# legalizations. Balance edits that moved leaf buffers of group A had its
# trunk net routed again, and its leaves that took no edit came out 8 to
# 15 ps later.
set ::eco_firm {}
proc eco_hold_clock_tree {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach name {CLK clk} {
      set iterm [$inst findITerm $name]
      if {$iterm eq "NULL" || [$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      while {$net ne "NULL"} {
        set driver [tile_clock_driver $net]
        if {$driver eq "" || [dict exists $held $driver] || [[$driver getMaster] isBlock]} {
          break
        }
        dict set held $driver 1
        if {[$driver getPlacementStatus] eq "PLACED"} {
          $driver setPlacementStatus FIRM
          dict set ::eco_firm [$driver getName] 1
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
          break
        }
        set net [$input getNet]
      }
    }
  }
  return [dict size $held]
}

source $::env(TOP_FLOW_DIR)/copy_balance.tcl
set balance_aim 3.0
set balance_bias 3.0
set balance_spare 6.0
set pin_residual [expr {$balance_aim + $balance_spare}]
set pin_reach 30.0
set pin_limit [expr {$::env(TILE_CLOCK_WINDOW) - $balance_aim}]
set pin_gain 2.0
set trunk_cells {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set balance_rounds 0
set pin_rounds 0
for {set round 1} {$round <= 8} {incr round} {
  set pins 0
  set balance 0
  if {$pin_rounds < 3} {
    set pins [tile_clock_groups_pending $tiles $tables $pin_residual $pin_reach $pin_limit]
    if {!$pins} {
      set pin_rounds 3
    }
  }
  if {!$pins && $balance_rounds < 3} {
    set balance [copy_balance_pending $tiles $tables $balance_aim]
    if {!$balance} {
      set balance_rounds 3
    }
  }
  if {$round > 1 && !$pins && !$balance && [worst_slack -max] >= 0 && [worst_slack -min] >= 0} {
    break
  }

  set pins_before {}
  foreach net [$block getNets] {
    dict set pins_before [$net getName] [eco_net_pins $net]
  }
  set places_before {}
  foreach inst [$block getInsts] {
    dict set places_before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  }

  remove_fillers
  global_route -start_incremental
  eco_hold_clock_tree

  # A round whose pin trim finds no edit that gains balances the copies
  if {$pins} {
    set edits [tile_clock_group_trim $tiles $tables $::env(TILE_CLOCK_DELAY_CELLS) $trunk_cells $pin_residual $pin_reach \
                 $pin_limit $pin_gain eco$round]
    puts "eco: round $round, $pins groups of tiles over their limit, $edits pins edited"
    foreach corner {slow fast} {
      read_spef -corner $corner $::env(ECO_SPEF)
    }
    incr pin_rounds
    if {!$edits} {
      set pin_rounds 3
      if {$balance_rounds < 3} {
        set balance [copy_balance_pending $tiles $tables $balance_aim]
        if {!$balance} {
          set balance_rounds 3
        }
      }
    }
  }

  if {$balance} {
    incr balance_rounds
    set edits [copy_balance $tiles $tables $balance_aim $balance_bias $balance_spare $::env(TILE_CLOCK_WINDOW) $::env(TILE_CLOCK_DELAY_CELLS) eco$round]
    puts "eco: round $round, $balance leaves of the copies early, $edits edited"
    if {!$edits} {
      set balance_rounds 3
    }
    foreach corner {slow fast} {
      read_spef -corner $corner $::env(ECO_SPEF)
    }
  }

  if {$round == 1 && [eco_gate_lower $::env(ECO_SETUP_MARGIN) 30]} {
    foreach corner {slow fast} {
      read_spef -corner $corner $::env(ECO_SPEF)
    }
  }
  if {[worst_slack -max] < 0 && [eco_gate_raise 30]} {
    foreach corner {slow fast} {
      read_spef -corner $corner $::env(ECO_SPEF)
    }
  }

  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

  # Hold cells at the band's edge drive up to 100 um into the clone regions
  # and broke the slew limit at SS. With room in the rows the slew repair
  # also buffers against crosstalk (over 5,000 cells a round in run
  # rast_top_int3), so it runs with every other net held, as a trial that is
  # taken back if it adds more than 500 cells. It aims at 290 ps, since
  # sign-off read one pin at 321 ps that this session saw within 320.
  set violating {}
  set_max_transition 290 [current_design]
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  foreach line [split $text \n] {
    if {[regexp {^(\S+/\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+-[0-9.e]+\s+\(VIOLATED\)} $line -> pin]} {
      set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
      if {$net ne ""} {
        dict set violating [get_full_name $net] 1
      }
    }
  }
  set held {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![$net isSpecial] && ![$net isDoNotTouch]
        && ![dict exists $violating [$net getName]]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  set count_before [llength [$block getInsts]]
  layout_trial_begin
  repair_design
  set added [expr {[llength [$block getInsts]] - $count_before}]
  if {$added > 500} {
    layout_trial_end undo
    puts "eco: round $round, slew repair on [dict size $violating] nets taken back after $added cells"
  } else {
    layout_trial_end keep
    puts "eco: round $round, slew repair on [dict size $violating] nets added $added cells"
  }
  foreach net $held {
    $net setDoNotTouch 0
  }

  detailed_placement
  check_placement -verbose

  # Nets whose pins changed or moved lose their wires and are routed again
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places_before $name] || [dict get $places_before $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] 1
        }
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [eco_net_pins $net])} {
      dict set touched $name 1
    }
  }
  set rewired 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rewired
    }
  }
  puts "eco: round $round, [dict size $touched] nets touched, $rewired of them lost their wires"
  global_route -end_incremental

  detailed_route -output_drc $::env(ECO_DRC) -verbose 1
  filler_placement $::env(ECO_FILL_CELLS)
  global_connect
  check_placement -verbose

  eco_extract $::env(ECO_SPEF)
  eco_report "round $round"
}

foreach group [tile_clock_groups $tiles $tables] {
  lassign $group members latest earliest captures
  puts [format "eco: tiles %s, latest copy %.1f ps, captures %.1f to %.1f ps" [join [lmap tile $members {$tile getName}] ,] \
    $latest [tcl::mathfunc::min {*}$captures] [tcl::mathfunc::max {*}$captures]]
}
eco_report rerouted

foreach name [dict keys $::eco_firm] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}

write_db $::env(ECO_OUT)
