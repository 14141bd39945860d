# ---------------------------------------------------------------------------
# scan.tcl  Scan flop swap and stitch by location
# ---------------------------------------------------------------------------
# ASAP7 has one scan flop family, SDFH, with an inverted output only. A plain
# DFFHQN is swapped for the SDFH of the same drive and threshold, so chains
# invert at every flop. No flop of the design has an asynchronous control.

# Scan twin of a plain flop master, or an empty string
proc scan_twin_name {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

proc scan_flops {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  return [$bterm getNet]
}

# Net on an output pin, made if the pin has none
proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_${pin}_scan"]
    $iterm connect $net
  }
  return $net
}

# ===========================================================================
# Swap
# ===========================================================================

# Replaces every plain flop by its scan twin under the same name and
# connections, and ties its scan enable to the enable port. SI stays open
# until the chains are stitched.
proc scan_swap {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [port_net $block $enable_port]
  set swapped 0

  foreach inst [$block getInsts] {
    set twin [scan_twin_name [[$inst getMaster] getName]]
    if {$twin eq ""} {
      continue
    }
    set master [$db findMaster $twin]
    if {$master eq "NULL"} {
      error "scan: no master $twin in the libraries"
    }

    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$iterm isSpecial]} {
        lappend pins [[$iterm getMTerm] getName] $net
      }
    }
    set place [$inst getLocation]
    set status [$inst getPlacementStatus]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $master $name]
    foreach {pin net} $pins {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable_net
    if {$status ne "NONE"} {
      $scan setOrient $orient
      $scan setLocation {*}$place
      $scan setPlacementStatus $status
    }
    incr swapped
  }

  puts "scan: $swapped flops swapped for scan flops"
  return $swapped
}

# ===========================================================================
# Stitch
# ===========================================================================

# Flops in the order of a serpentine through bands of the core, so that each
# chain is one compact piece of the layout.
proc scan_order {block flops band_height} {
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {int($band_height * $dbu)}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along [$inst getName] $inst]
  }
  set sorted [lsort -integer -index 1 [lsort -index 2 $keyed]]
  set sorted [lsort -integer -index 0 $sorted]
  return [lmap item $sorted {lindex $item 3}]
}

# Joins an output port to the net of a chain's last flop. The constant cell
# that drove the port before stitching goes too, unless it drives more.
proc move_output_port {block port net} {
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  $bterm disconnect
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads [lmap iterm [$old getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {![llength $loads]} {
      foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} {
          odb::dbInst_destroy $inst
        }
      }
      if {![llength [$old getITerms]]} {
        odb::dbNet_destroy $old
      }
    }
  }
  $bterm connect $net
}

# Stitches the flops into count chains of equal length, chain c from port
# in_base[first + c] to out_base[first + c].
proc scan_stitch {flops in_base out_base first count max_length} {
  set block [ord::get_db_block]
  set total [llength $flops]
  set length [expr {($total + $count - 1) / $count}]
  if {$length > $max_length} {
    error "scan: $total flops need chains of $length, over $max_length"
  }

  set ordered [scan_order $block $flops 5.4]
  for {set chain 0} {$chain < $count} {incr chain} {
    set index [expr {$first + $chain}]
    set members [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    if {![llength $members]} {
      error "scan: chain $index is empty"
    }

    set net [port_net $block "${in_base}\[$index\]"]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "${in_base}_${index}_scan"]
      [$block findBTerm "${in_base}\[$index\]"] connect $net
    }
    foreach inst $members {
      [$inst findITerm SI] connect $net
      set net [output_net $block $inst QN]
    }
    move_output_port $block "${out_base}\[$index\]" $net
    puts "scan: chain $index holds [llength $members] flops"
  }
}
