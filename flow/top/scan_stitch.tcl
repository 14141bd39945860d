# ---------------------------------------------------------------------------
# scan_stitch.tcl  Top chains by clock, synchronizer stages kept together
# ---------------------------------------------------------------------------
# The top's chains take scan_in and scan_out from TOP_SCAN_FIRST on. Each
# clock gets chains in proportion to its flops, so that no chain mixes
# clocks. A synchronizer's second stage follows its first stage in the
# chain, and no chain starts or ends on either stage. The band comes from
# post_global_place.tcl as ::top_band.

source $::env(FLOW_SCRIPTS)/scan.tcl

set block [ord::get_db_block]

# Clock port behind a flop's clock pin, through clock gates and repeaters
proc top_clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "scan: no clock port behind [$inst getName]"
}

# Flop that drives a net directly or through one repeater
proc top_flop_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      return ""
    }
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    if {[regexp {^(INV|BUF|HB|CKINVDC)} [[$inst getMaster] getName]]} {
      return [top_flop_driver [[$inst findITerm A] getNet]]
    }
  }
  return ""
}

# Flops whose D a net reaches directly or through repeaters
proc top_flop_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [[$inst getMaster] isSequential]} {
      lappend loads $inst
    } elseif {[regexp {^(INV|BUF|HB|CKINVDC)} [[$inst getMaster] getName]]} {
      lappend loads {*}[top_flop_loads [[$inst findITerm Y] getNet]]
    } else {
      lappend loads ""
    }
  }
  return $loads
}

# ===========================================================================
# Flops by clock and synchronizer pairs
# ===========================================================================

set flops_of {}
set clock_of {}
foreach inst [scan_flops $block] {
  set clock [top_clock_root $inst]
  dict lappend flops_of $clock $inst
  dict set clock_of [$inst getName] $clock
}

# A first stage takes its D straight from a flop of the other clock or from
# a port; its second stage is the one flop of its own clock that it feeds.
set second_of {}
foreach inst [scan_flops $block] {
  set d_net [[$inst findITerm D] getNet]
  set source [top_flop_driver $d_net]
  set foreign [expr {$source ne "" && [dict exists $clock_of [$source getName]]
                    && [dict get $clock_of [$source getName]] ne [dict get $clock_of [$inst getName]]}]
  if {!$foreign && !($source eq "" && $d_net ne "NULL" && [llength [$d_net getBTerms]])} {
    continue
  }
  set loads [top_flop_loads [[$inst findITerm QN] getNet]]
  if {[llength $loads] == 1 && [lindex $loads 0] ne ""} {
    dict set second_of [$inst getName] [lindex $loads 0]
  }
}

# ===========================================================================
# Chains
# ===========================================================================

set first $::env(TOP_SCAN_FIRST)
set count $::env(TOP_SCAN_COUNT)
set total [llength [scan_flops $block]]
set clocks [lsort [dict keys $flops_of]]

# Chains per clock: at least one each, the rest by flop count
set chains_of {}
set left $count
foreach clock [lrange $clocks 1 end] {
  set share [expr {max(1, int(ceil(double([llength [dict get $flops_of $clock]]) * $count / $total)))}]
  dict set chains_of $clock $share
  incr left -$share
}
dict set chains_of [lindex $clocks 0] $left

# The constraints time the last chain's ports on pclk, so the APB clock's
# flops must fill exactly that one chain
if {$clocks ne {clk pclk} || [dict get $chains_of pclk] != 1} {
  error "scan: the chains give [join [lmap c $clocks {format {%s %d} $c [dict get $chains_of $c]}] {, }], not clk and one chain of pclk"
}

# A flop that may stand at either end of a chain: no broadcast copy and no
# synchronizer stage
proc scan_end_free {inst second_of} {
  set name [$inst getName]
  if {[string match u_broadcast.* $name] || [dict exists $second_of $name]} {
    return 0
  }
  foreach second [dict values $second_of] {
    if {[$second getName] eq $name} {
      return 0
    }
  }
  return 1
}

# The chain with its first and last flops swapped for free ones from inside
proc scan_ends {members second_of} {
  set count [llength $members]
  if {$count < 3} {
    return $members
  }
  foreach end [list 0 [expr {$count - 1}]] {
    if {[scan_end_free [lindex $members $end] $second_of]} {
      continue
    }
    for {set i 1} {$i < $count - 1} {incr i} {
      if {[scan_end_free [lindex $members $i] $second_of]} {
        set swap [lindex $members $i]
        lset members $i [lindex $members $end]
        lset members $end $swap
        break
      }
    }
  }
  return $members
}

# ===========================================================================
# Chain ends of clk
# ===========================================================================

# Flops in the channels between the right tiles hang on a deep branch of the
# tree, up to 76 ps after the mean arrival of the port registers against a
# window of 50 ps. Every clk chain therefore starts and ends on an ungated
# flop of the logic band, the nearest one to where the chain would have
# ended.
set band [lrange $::top_band 0 3]

proc scan_end_good {inst second_of band} {
  if {![scan_end_free $inst $second_of]} {
    return 0
  }
  if {![llength [[[$inst findITerm CLK] getNet] getBTerms]]} {
    return 0
  }
  lassign [$inst getLocation] x y
  lassign $band x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

proc scan_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Chains with their ends replaced by good flops. A taken flop leaves its own
# place and the links stay short; the taker gives the donor a flop back.
proc scan_good_ends {chains second_of band} {
  set good {}
  foreach members $chains {
    foreach inst $members {
      if {[scan_end_good $inst $second_of $band]} {
        lappend good $inst
      }
    }
  }
  set taken {}
  set ends {}
  foreach members $chains {
    set pair {}
    foreach end [list [lindex $members 0] [lindex $members end]] {
      if {![dict exists $taken [$end getName]] && [scan_end_good $end $second_of $band]} {
        set best $end
      } else {
        set best ""
        foreach inst $good {
          if {[dict exists $taken [$inst getName]]} {
            continue
          }
          set distance [scan_distance $inst $end]
          if {$best eq "" || $distance < $nearest} {
            set best $inst
            set nearest $distance
          }
        }
        if {$best eq ""} {
          error "scan: no ungated flop of the band is left for a chain end"
        }
      }
      dict set taken [$best getName] 1
      lappend pair $best
    }
    lappend ends $pair
  }
  set result {}
  foreach members $chains pair $ends {
    set inner [lmap inst $members {expr {[dict exists $taken [$inst getName]] ? [continue] : $inst}}]
    lappend result [list [lindex $pair 0] {*}$inner [lindex $pair 1]]
  }

  # A chain that took an end from another chain gives that chain back one
  # flop of its interior that is no synchronizer stage, the nearest one to
  # the other chain's first end, so that every chain keeps the length of
  # the split
  set stages {}
  dict for {first_stage second_stage} $second_of {
    dict set stages $first_stage 1
    dict set stages [$second_stage getName] 1
  }
  set owner {}
  set index 0
  foreach members $chains {
    foreach inst $members {
      dict set owner [$inst getName] $index
    }
    incr index
  }
  set index 0
  foreach pair $ends {
    foreach end $pair {
      set donor [dict get $owner [$end getName]]
      if {$donor == $index} {
        continue
      }
      set taker_chain [lindex $result $index]
      set donor_chain [lindex $result $donor]
      set anchor [lindex $donor_chain 0]
      set best -1
      for {set position 1} {$position < [llength $taker_chain] - 1} {incr position} {
        set inst [lindex $taker_chain $position]
        set name [$inst getName]
        if {[dict exists $stages $name] || [string match u_broadcast.* $name]} {
          continue
        }
        set distance [scan_distance $inst $anchor]
        if {$best < 0 || $distance < $nearest} {
          set best $position
          set nearest $distance
        }
      }
      if {$best < 0} {
        continue
      }
      set moved [lindex $taker_chain $best]
      lset result $index [lreplace $taker_chain $best $best]
      lset result $donor [linsert $donor_chain 1 $moved]
    }
    incr index
  }
  return $result
}

foreach clock $clocks {
  set flops [dict get $flops_of $clock]
  set chains [dict get $chains_of $clock]

  # Location order, then each second stage moved behind its first stage
  set ordered {}
  set moved {}
  foreach inst [dict values $second_of] {
    dict set moved [$inst getName] 1
  }
  foreach inst [scan_order $block $flops 5.4] {
    if {[dict exists $moved [$inst getName]]} {
      continue
    }
    lappend ordered $inst
    if {[dict exists $second_of [$inst getName]]} {
      lappend ordered [dict get $second_of [$inst getName]]
    }
  }

  set length [expr {([llength $ordered] + $chains - 1) / $chains}]
  if {$length > $::env(SCAN_MAX_LENGTH)} {
    error "scan: $clock has [llength $ordered] flops in $chains chains, $length each"
  }

  set split {}
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set end [expr {min($start + $length, [llength $ordered]) - 1}]
    if {$chain == $chains - 1} {
      set end [expr {[llength $ordered] - 1}]
    } elseif {[dict exists $second_of [[lindex $ordered $end] getName]]} {
      incr end
    }
    set members [lrange $ordered $start $end]
    if {[llength $members] < 3} {
      error "scan: chain [expr {$first + $chain}] of $clock holds [llength $members] flops"
    }
    lappend split $members
    set start [expr {$end + 1}]
  }

  # The pclk chain keeps its own flops at the ends, off the synchronizers
  if {$clock eq "clk"} {
    set split [scan_good_ends $split $second_of $band]
  } else {
    set split [lmap members $split {scan_ends $members $second_of}]
  }

  foreach members $split {
    set index $first
    if {[llength $members] > $::env(SCAN_MAX_LENGTH)} {
      error "scan: chain $index holds [llength $members] flops"
    }
    set net [port_net $block "scan_in\[$index\]"]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in_${index}_scan"]
      [$block findBTerm "scan_in\[$index\]"] connect $net
    }
    foreach inst $members {
      [$inst findITerm SI] connect $net
      set net [output_net $block $inst QN]
    }
    move_output_port $block "scan_out\[$index\]" $net
    puts "scan: chain $index on $clock holds [llength $members] flops"
    incr first
  }
}
puts "scan: [dict size $second_of] synchronizer pairs kept together"
