# ---------------------------------------------------------------------------
# flat_timing.tcl  Flat timing of the top with its routed tiles
# ---------------------------------------------------------------------------
# One mode and one corner a session. With both corners loaded, the port
# budgets of the constraints took their reference register from both, and
# fast-corner slack moved by up to 0.3 ps.

# ===========================================================================
# Inputs
# ===========================================================================

# A top without parasitics is timed only with FLAT_DEVELOPMENT=1, and the
# report then names the run as development, which the check refuses as a
# sign-off figure.
set development [expr {[info exists ::env(FLAT_DEVELOPMENT)] && $::env(FLAT_DEVELOPMENT) eq "1"}]
set top_spef ""
if {[info exists ::env(FLAT_TOP_SPEF)] && $::env(FLAT_TOP_SPEF) ne ""} {
  set top_spef $::env(FLAT_TOP_SPEF)
}
if {$development && $top_spef ne "" && ![file exists $top_spef]} {
  set top_spef ""
}

set inputs {FLAT_TOP_NETLIST FLAT_TILE_NETLIST FLAT_TILE_SPEF FLAT_SDC}
if {!$development || $top_spef ne ""} {
  lappend inputs FLAT_TOP_SPEF
}
foreach name $inputs {
  if {![info exists ::env($name)] || ![file readable $::env($name)] || [file size $::env($name)] == 0} {
    error "flat_timing: $name names no readable file"
  }
}
if {![info exists ::env(SIGNOFF_MODE)] || $::env(SIGNOFF_MODE) ni {func shift}} {
  error "flat_timing: SIGNOFF_MODE must be func or shift"
}

set started [clock milliseconds]
set report [open $::env(FLAT_REPORT) w]
puts $report "flat_timing rast_top"
puts $report "mode         $::env(SIGNOFF_MODE)"
puts $report "purpose      [expr {$development ? "development" : "signoff"}]"
puts $report "top_netlist  $::env(FLAT_TOP_NETLIST)"
puts $report "top_spef     [expr {$top_spef eq "" ? "none" : $top_spef}]"
puts $report "tile_netlist $::env(FLAT_TILE_NETLIST)"
puts $report "tile_spef    $::env(FLAT_TILE_SPEF)"
puts $report "sdc          $::env(FLAT_SDC)"
flush $report

# ===========================================================================
# Libraries
# ===========================================================================

# The tile is read as its netlist, so no Liberty view of it is loaded
set corner $::env(FLAT_CORNER)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty -corner $corner $lib
}
puts $report "corners      $corner"

# ===========================================================================
# Netlists
# ===========================================================================

read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_TILE_NETLIST)
if {![link_design -no_black_boxes rast_top]} {
  error "flat_timing: rast_top does not link from the netlists and libraries"
}

set tiles [lsort -dictionary [lmap tile [get_cells -filter "ref_name == rast_tile" *] {get_full_name $tile}]]
puts $report "tiles        [llength $tiles] $tiles"
foreach tile $tiles {
  puts $report "tile_cells   $tile [llength [get_cells $tile/*]]"
}
puts $report "top_cells    [llength [get_cells *]]"
flush $report

# ===========================================================================
# Parasitics
# ===========================================================================

# Drivers that report_parasitic_annotation lists, as pairs of kind and name
proc listed_drivers {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set kind ""
  set drivers {}
  foreach line [split $text \n] {
    if {[regexp {^Found \d+ unannotated} $line]} {
      set kind unannotated
    } elseif {[regexp {^Found \d+ partially unannotated} $line]} {
      set kind partial
    } elseif {[regexp {^\s+(\S+)$} $line -> name] && $kind ne ""} {
      lappend drivers $kind $name
    }
  }
  return $drivers
}

# An output that drives nothing has no net in the extraction, and a tie
# cell's constant needs no wire, so both count apart from the faults. A net
# inside a tile that leaves through a tile pin has a load outside.
proc driver_kind {name kind} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  } elseif {[llength [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == input"]] == 0} {
    return constant
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return dangling
  }
  set boundary [get_pins -quiet [string map {[ \\[ ] \\]} [get_full_name $net]]]
  set connections [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
  if {$connections < 2 && $boundary eq ""} {
    return dangling
  }
  return $kind
}

proc tally {report drivers owners} {
  upvar count count
  foreach {kind name} $drivers {
    set owner [lindex [split $name /] 0]
    if {$owner ni $owners} {
      set owner top
    }
    set counted [driver_kind $name $kind]
    incr count($owner,$counted)
    if {$counted in {unannotated partial} && $count($owner,$counted) <= 5} {
      puts $report "example      $owner $counted $name"
    }
  }
}

set owners [concat top $tiles]
foreach owner $owners {
  foreach kind {unannotated partial dangling constant} {
    set count($owner,$kind) 0
  }
}

# Partial annotation is only judged on the nets of the file read last. Each
# tile is therefore judged right after its own read, and the top is read a
# second time at the end to judge every net that crosses into a tile.
if {$top_spef ne ""} {
  read_spef $top_spef
}
foreach tile $tiles {
  read_spef -path $tile $::env(FLAT_TILE_SPEF)
  set own {}
  foreach {kind name} [listed_drivers] {
    if {$kind eq "partial" && [lindex [split $name /] 0] eq $tile} {
      lappend own $kind $name
    }
  }
  tally $report $own $tiles
}
if {$top_spef ne ""} {
  read_spef $top_spef
}
# Without top parasitics every net into a tile is partial, so only the
# drivers without any parasitics are counted then.
set drivers {}
foreach {kind name} [listed_drivers] {
  if {$kind eq "unannotated" || $top_spef ne ""} {
    lappend drivers $kind $name
  }
}
tally $report $drivers $tiles
foreach owner $owners {
  puts $report [format "annotation   %-10s unannotated %6d partial %6d dangling %6d constant %6d" $owner \
    $count($owner,unannotated) $count($owner,partial) $count($owner,dangling) $count($owner,constant)]
}
flush $report

# ===========================================================================
# Constraints
# ===========================================================================

# The port budgets count from the register nearest the mean clock arrival.
# Sign-off reads the top with its tiles as macros and leaves their registers
# out of that mean, while a flat read counts the tiles' 50,000 registers,
# about 25 ps later than the top's own. The reference is therefore chosen
# here among the top's registers, the same way, and handed to the
# constraints, which then redefine the clock.
create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [get_clocks clk]
set latencies {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string first / [get_full_name $cell]] >= 0 || [string match ICG* [get_property $cell ref_name]]} {
    continue
  }
  with_output_to_variable text {report_arrival -digits 6 $pin}
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    dict set latencies $pin [expr {($early + $late) / 2.0}]
  }
}
if {![dict size $latencies]} {
  error "flat_timing: no arrival at the top's registers"
}
set mean [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
set best ""
foreach {pin time} $latencies {
  set gap [expr {abs($time - $mean)}]
  if {$best eq "" || $gap < $best_gap || ($gap == $best_gap && [get_full_name $pin] < [get_full_name $best])} {
    lassign [list $pin $gap] best best_gap
  }
}
set ::env(FLAT_PORT_REFERENCE) [get_full_name $best]
puts $report [format "reference    %s %.2f ps from the mean of %d top registers" $::env(FLAT_PORT_REFERENCE) $best_gap [dict size $latencies]]

# The routed top and tiles both carry their clock trees
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# ===========================================================================
# Slack
# ===========================================================================

puts $report [format "slack        %-5s setup_wns_ps %10.2f setup_tns_ps %12.2f hold_wns_ps %10.2f hold_tns_ps %12.2f" \
  $corner [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
flush $report

# ===========================================================================
# Worst paths
# ===========================================================================

# Registers and clock gates inside the tiles start and end the tile paths
set tile_cells {}
foreach cell [concat [all_registers -cells] [get_cells -quiet -filter "ref_name =~ ICG*" u_tile_*/*]] {
  if {[lindex [split [get_full_name $cell] /] 0] in $tiles} {
    lappend tile_cells $cell
  }
}
puts $report "tile_ends    [llength $tile_cells]"

# Pins of the tile instances, which every path into or out of a tile passes
set tile_pins {}
foreach tile $tiles {
  lappend tile_pins {*}[get_pins $tile/*]
}
puts $report "tile_pins    [llength $tile_pins]"

set path_count 10
if {[info exists ::env(FLAT_PATHS)]} {
  set path_count $::env(FLAT_PATHS)
}

# Each list goes to the report between marker lines, and the worst path of
# each in full to the log.
proc path_list {report title count arguments} {
  with_output_to_variable text \
    [list report_checks -sort_by_slack -group_path_count $count -endpoint_path_count 1 -format summary {*}$arguments]
  puts $report "begin        $title"
  puts $report [string trim $text]
  puts $report "end          $title"
  flush $report
  puts "=== $title"
  report_checks -group_path_count 1 {*}$arguments
}

foreach {check delay} {setup max hold min} {
  path_list $report "$check $corner all" $path_count [list -path_delay $delay]
  path_list $report "$check $corner tile_start" $path_count [list -path_delay $delay -from $tile_cells]
  path_list $report "$check $corner tile_end" $path_count [list -path_delay $delay -to $tile_cells]
  path_list $report "$check $corner crossing" $path_count [list -path_delay $delay -through $tile_pins]
}

# Peak memory from the kernel's account of this process
set status [open /proc/self/status]
regexp -line {^VmHWM:\s+(\d+)} [read $status] -> peak_kb
close $status
puts $report [format "session_s    %.1f" [expr {([clock milliseconds] - $started) / 1000.0}]]
puts $report [format "peak_mb      %.0f" [expr {$peak_kb / 1024.0}]]
puts $report "complete"
close $report
