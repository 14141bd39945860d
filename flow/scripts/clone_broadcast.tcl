# ---------------------------------------------------------------------------
# clone_broadcast.tcl  Broadcast registers cloned per tile group
# ---------------------------------------------------------------------------
# Environment: CLONE_LOADS (most tile instances on one copy) and CLONE_TABLE
# (CSV of every copy and its loads). The floorplan gives one region clone_*
# per group of tiles, at the group's channel crossing.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set max_loads $::env(CLONE_LOADS)
set ::clone_broadcast_pins {bc_valid bc_data* rst_n}

# Inverter or buffer with one input and one output, and its polarity
proc clone_repeater {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {^(INV|CKINVDC)x} $name]} {
    return 1
  }
  if {[regexp {^(BUF|HB|CKBUF)} $name]} {
    return 0
  }
  return ""
}

proc clone_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clone_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clone_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clone_is_broadcast_pin {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] ne "rast_tile"} {
    return 0
  }
  set pin [[$iterm getMTerm] getName]
  foreach pattern $::clone_broadcast_pins {
    if {[string match $pattern $pin]} {
      return 1
    }
  }
  return 0
}

# Register behind a tile pin, through repeaters
proc clone_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [clone_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    if {[string match TIE* [[$inst getMaster] getName]]} {
      return "constant"
    }
    if {[clone_repeater $inst] eq ""} {
      return ""
    }
    set net [[clone_input $inst] getNet]
  }
  return ""
}

# Loads of a net through repeaters: {iterm parity} of tile pins, of other
# pins and ports, and the repeaters passed
proc clone_fanout {net parity} {
  set tiles {}
  set others {}
  set repeaters {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[clone_is_broadcast_pin $iterm]} {
      lappend tiles [list $iterm $parity]
    } elseif {[clone_repeater $inst] ne ""} {
      lappend repeaters $inst
      lassign [clone_fanout [[clone_output $inst] getNet] [expr {$parity ^ [clone_repeater $inst]}]] t o r
      lappend tiles {*}$t
      lappend others {*}$o
      lappend repeaters {*}$r
    } else {
      lappend others [list $iterm $parity]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend others [list $bterm $parity]
  }
  return [list $tiles $others $repeaters]
}

proc clone_point {x y} {
  return [list [expr {int($x)}] [expr {int($y)}]]
}

# Nearest point of a region to x y
proc clone_clamp {region x y} {
  set best ""
  foreach box [$region getBoundaries] {
    set px [expr {min(max($x, [$box xMin]), [$box xMax])}]
    set py [expr {min(max($y, [$box yMin]), [$box yMax])}]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $px $py]
    }
  }
  return [lrange $best 1 2]
}

proc clone_place {inst region group x y} {
  lassign [clone_clamp $region $x $y] px py
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {int($px - $width / 2)}] [expr {int($py)}]
  $inst setPlacementStatus PLACED
  set old [$inst getGroup]
  if {$old ne "NULL"} {
    $old removeInst $inst
  }
  $group addInst $inst
}

# ===========================================================================
# Regions and their tiles
# ===========================================================================

set regions {}
foreach region [$block getRegions] {
  if {![string match clone_* [$region getName]]} {
    continue
  }
  set x0 ""
  foreach box [$region getBoundaries] {
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set name [string range [$region getName] 6 end]
  set group [$block findGroup [$region getName]]
  if {$group eq "NULL"} {
    set group [odb::dbGroup_create $region [$region getName]]
  }
  dict set regions $name [list $region $group [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
if {![dict size $regions]} {
  error "clone: no clone_* regions in the floorplan"
}

set tile_group {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rast_tile"} {
    continue
  }
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  dict for {name entry} $regions {
    set distance [expr {abs([lindex $entry 2] - $cx) + abs([lindex $entry 3] - $cy)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $name]
    }
  }
  dict set tile_group [$inst getName] [lindex $best 1]
}
dict for {name entry} $regions {
  set count [llength [lsearch -all [dict values $tile_group] $name]]
  if {$count > $max_loads} {
    error "clone: region clone_$name serves $count tiles, over $max_loads"
  }
}

# ===========================================================================
# Broadcast registers
# ===========================================================================

set registers {}
set constants 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rast_tile"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![clone_is_broadcast_pin $iterm] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set source [clone_source $iterm]
    if {$source eq ""} {
      error "clone: [$inst getName]/[[$iterm getMTerm] getName] is not driven by a register"
    }

    # Bits that synthesis found constant (such as the low bits of the edge
    # steps) are tied at each tile pin and need no copy.
    if {$source eq "constant"} {
      incr constants
      continue
    }
    dict set registers [$source getName] $source
  }
}

# The copy that keeps the register's own name goes to the group nearest to
# where the placer left the registers.
set sum_x 0.0
set sum_y 0.0
dict for {name inst} $registers {
  lassign [$inst getLocation] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set centre_x [expr {$sum_x / max(1, [dict size $registers])}]
set centre_y [expr {$sum_y / max(1, [dict size $registers])}]
set home ""
dict for {name entry} $regions {
  set distance [expr {abs([lindex $entry 2] - $centre_x) + abs([lindex $entry 3] - $centre_y)}]
  if {$home eq "" || $distance < [lindex $home 0]} {
    set home [list $distance $name]
  }
}
set home [lindex $home 1]

# Clock gates that drive only broadcast registers follow them as well
set gate_loads {}
dict for {name inst} $registers {
  set clock_net [[$inst findITerm CLK] getNet]
  set driver [clone_driver $clock_net]
  if {$driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    dict lappend gate_loads [[$driver getInst] getName] $name
  }
}
set gate_reuse {}
dict for {gate names} $gate_loads {
  set gate_inst [$block findInst $gate]
  set loads [llength [[[clone_output $gate_inst] getNet] getITerms]]
  dict set gate_reuse $gate [expr {$loads - 1 == [llength $names]}]
}

# ===========================================================================
# Copies
# ===========================================================================

set table [open $::env(CLONE_TABLE) w]
puts $table "register,copy,group,x_um,y_um,loads,pins"
set gate_copies {}
set copies_of {}
set dead {}
set copies 0
set inverters 0

dict for {name register} $registers {
  lassign [clone_fanout [[clone_output $register] getNet] 0] tiles others repeaters
  lappend dead {*}$repeaters
  set reuse [expr {[llength $others] == 0}]

  # Tile pins by group and polarity
  set by_group {}
  foreach item $tiles {
    lassign $item iterm parity
    dict lappend by_group [dict get $tile_group [[$iterm getInst] getName]] $item
  }

  # Place and clock as the placer left them, before any copy moves them
  lassign [$register getLocation] source_x source_y
  set source_clock [[$register findITerm CLK] getNet]
  set gate ""
  set driver [clone_driver $source_clock]
  if {$driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    set gate [$driver getInst]
  }

  dict for {group items} $by_group {
    lassign [dict get $regions $group] region db_group
    if {$reuse && $group eq $home} {
      set copy $register
    } else {
      set copy [odb::dbInst_create $block [$register getMaster] "${name}_clone_$group"]
      foreach iterm [$register getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && $pin ne "CLK"} {
          [$copy findITerm $pin] connect [$iterm getNet]
        }
      }
      incr copies
    }

    # Clock, through the group's own clock gate where the register has one
    set clock_net $source_clock
    if {$gate ne ""} {
      set key "[$gate getName] $group"
      if {![dict exists $gate_copies $key]} {
        if {$group eq $home && [dict get $gate_reuse [$gate getName]]} {
          set gate_copy $gate
        } else {
          set gate_copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone_$group"]
          foreach iterm [$gate getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
              [$gate_copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
            }
          }
          [clone_output $gate_copy] connect [odb::dbNet_create $block "[$gate_copy getName]_gclk"]
          lappend dead $gate
        }
        lassign [dict get $regions $group] - - gx gy
        clone_place $gate_copy $region $db_group $gx $gy
        puts $table "[$gate getName],[$gate_copy getName],$group,[expr {$gx / double($dbu)}],[expr {$gy / double($dbu)}],0,"
        dict set gate_copies $key $gate_copy
      }
      set clock_net [[clone_output [dict get $gate_copies $key]] getNet]
    }
    [$copy findITerm CLK] disconnect
    [$copy findITerm CLK] connect $clock_net
    dict lappend copies_of $name $copy

    # Output nets of each polarity, the inverted one through a new inverter
    set output [clone_output $copy]
    if {$copy ne $register || [$output getNet] eq "NULL"} {
      $output disconnect
      $output connect [odb::dbNet_create $block "[$copy getName]_q"]
    }
    set nets [list [$output getNet] ""]
    set pins {}
    set points {}
    foreach item $items {
      lassign $item iterm parity
      if {$parity && [lindex $nets 1] eq ""} {
        set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_L] "[$copy getName]_inv"]
        [clone_input $inverter] connect [lindex $nets 0]
        set inverted [odb::dbNet_create $block "[$copy getName]_qn"]
        [clone_output $inverter] connect $inverted
        lset nets 1 $inverted
        incr inverters
      }
      $iterm disconnect
      $iterm connect [lindex $nets $parity]
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      lappend points [lrange [$iterm getAvgXY] 1 2]
    }

    # Placed between the closest pair of its loads, which is as short as the
    # centre of all four. Mirrored tiles give two such pairs, on opposite
    # arms, and the one on the side of the register's own place is taken,
    # since the register's input comes from there.
    set pairs {}
    for {set i 0} {$i < [llength $points]} {incr i} {
      for {set j [expr {$i + 1}]} {$j < [llength $points]} {incr j} {
        lassign [lindex $points $i] x0 y0
        lassign [lindex $points $j] x1 y1
        lappend pairs [list [expr {abs($x1 - $x0) + abs($y1 - $y0)}] [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
      }
    }
    if {[llength $pairs]} {
      set pairs [lsort -real -index 0 $pairs]
      set shortest [lindex $pairs 0 0]
      set closest [lsearch -all -inline -real -index 0 -exact $pairs $shortest]
      set best ""
      foreach pair $closest {
        lassign $pair - px py
        set distance [expr {abs($px - $source_x) + abs($py - $source_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $px $py]
        }
      }
      lassign $best - x y
    } else {
      lassign [lindex $points 0] x y
    }
    clone_place $copy $region $db_group $x $y
    if {[lindex $nets 1] ne ""} {
      clone_place $inverter $region $db_group $x $y
    }
    lassign [$copy getLocation] x y
    puts $table "$name,[$copy getName],$group,[expr {$x / double($dbu)}],[expr {$y / double($dbu)}],[llength [lsort -unique [lmap p $pins {lindex [split $p /] 0}]]],[join $pins { }]"
  }
}
close $table

# ===========================================================================
# Dead repeaters and gates
# ===========================================================================

set removed 0
set changed 1
while {$changed} {
  set changed 0
  set keep {}
  foreach inst [lsort -unique $dead] {
    set net [[clone_output $inst] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      odb::dbInst_destroy $inst
      incr removed
      set changed 1
    } else {
      lappend keep $inst
    }
  }
  set dead $keep
}

# ===========================================================================
# Check
# ===========================================================================

set worst 0
dict for {name register_copies} $copies_of {
  foreach copy $register_copies {
    lassign [clone_fanout [[clone_output $copy] getNet] 0] tiles others repeaters
    set loads [llength [lsort -unique [lmap item $tiles {[[lindex $item 0] getInst] getName}]]]
    set worst [expr {max($worst, $loads)}]
  }
}
if {$worst > $max_loads} {
  error "clone: a broadcast register still drives $worst tiles"
}

puts "clone: [dict size $registers] registers, $constants constant tile pins, $copies copies, $inverters inverters,\
  [dict size $gate_copies] clock gates in [dict size $regions] regions, $removed cells removed,\
  at most $worst tiles on a copy"
