# ---------------------------------------------------------------------------
# scan_stitch.tcl  Top chains by clock, synchronizer stages kept together
# ---------------------------------------------------------------------------
# The top's chains take scan_in and scan_out from TOP_SCAN_FIRST on. Each
# clock gets chains in proportion to its flops, so that no chain mixes
# clocks. A synchronizer's second stage follows its first stage in the
# chain, and no chain ends on a first stage.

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

  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set end [expr {min($start + $length, [llength $ordered]) - 1}]
    if {$chain == $chains - 1} {
      set end [expr {[llength $ordered] - 1}]
    } elseif {[dict exists $second_of [[lindex $ordered $end] getName]]} {
      incr end
    }
    set members [lrange $ordered $start $end]
    if {![llength $members]} {
      error "scan: chain [expr {$first + $chain}] of $clock is empty"
    }
    if {[llength $members] > $::env(SCAN_MAX_LENGTH)} {
      error "scan: chain [expr {$first + $chain}] holds [llength $members] flops"
    }

    # The broadcast copies sit behind their groups' gates, up to 95 ps from
    # the mean arrival, which is too far for a register on a port path. A
    # chain starts and ends on another flop of its own where it has one.
    set members [scan_ends $members $second_of]

    set index [expr {$first + $chain}]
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
    set start [expr {$end + 1}]
  }
  incr first $chains
}
puts "scan: [dict size $second_of] synchronizer pairs kept together"
