# ---------------------------------------------------------------------------
# check_scan.tcl  Scan chains traced from port to port
# ---------------------------------------------------------------------------
# Environment: CHECK_ODB, SCAN_CHAINS, SCAN_FIRST and SCAN_MAX_LENGTH. Each
# chain is followed from scan_in to scan_out through buffers and inverters.
# The check fails unless every scan flop lies on exactly one chain, each
# chain reaches its output port and none is longer than the limit.

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# Scan inputs and the chain's output port behind a net, through repeaters
proc scan_next {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      if {[string match {scan_out\[*} [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

set faults 0
set seen [dict create]
set longest 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set index [expr {$::env(SCAN_FIRST) + $chain}]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set end ""
  while {$net ne "NULL"} {
    set next [scan_next $net]
    if {[llength $next] != 1} {
      puts "check: chain $index splits or stops after $length flops: $next"
      incr faults
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      set end $object
      break
    }
    set name [$object getName]
    if {[dict exists $seen $name]} {
      puts "check: chain $index meets $name twice"
      incr faults
      break
    }
    dict set seen $name $index
    incr length
    set net [[$object findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$index\]"} {
    puts "check: chain $index ends at '$end'"
    incr faults
  }
  if {$length > $::env(SCAN_MAX_LENGTH)} {
    puts "check: chain $index holds $length flops"
    incr faults
  }
  set longest [expr {max($longest, $length)}]
}

set flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
    if {![dict exists $seen [$inst getName]]} {
      incr faults
      if {$faults <= 10} {
        puts "check: [$inst getName] lies on no chain"
      }
    }
  }
}

puts "check: $::env(SCAN_CHAINS) chains, [dict size $seen] of $flops scan flops, longest chain $longest"
if {$faults} {
  puts "check: FAIL, $faults faults"
  exit 1
}
puts "check: PASS"
