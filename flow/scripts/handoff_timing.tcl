# ---------------------------------------------------------------------------
# handoff_timing.tcl  Times a level from its hand-off files alone
# ---------------------------------------------------------------------------
# Environment: HANDOFF_DESIGN, HANDOFF_NETLIST, HANDOFF_SPEF, HANDOFF_SDC,
# HANDOFF_LIBS, HANDOFF_MODE, HANDOFF_CORNER and HANDOFF_REPORT.
#
# Run by OpenSTA in a fresh session that reads only the hand-off netlist,
# SPEF and SDC of one level and the Liberty files of one corner (for the top,
# the kit's and the tile's view). Nothing of the project or of the sign-off
# installation is read. The report ends with "complete".

foreach name {HANDOFF_DESIGN HANDOFF_NETLIST HANDOFF_SPEF HANDOFF_SDC HANDOFF_LIBS HANDOFF_MODE HANDOFF_CORNER
              HANDOFF_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "handoff_timing: $name is not set"
  }
}
foreach name {HANDOFF_NETLIST HANDOFF_SPEF HANDOFF_SDC} {
  if {![file readable $::env($name)] || [file size $::env($name)] == 0} {
    error "handoff_timing: $name names no readable file"
  }
}

set report [open $::env(HANDOFF_REPORT) w]
puts $report "handoff_timing $::env(HANDOFF_DESIGN)"
puts $report "mode      $::env(HANDOFF_MODE)"
puts $report "corner    $::env(HANDOFF_CORNER)"
puts $report "netlist   $::env(HANDOFF_NETLIST)"
puts $report "spef      $::env(HANDOFF_SPEF)"
puts $report "sdc       $::env(HANDOFF_SDC)"
foreach lib $::env(HANDOFF_LIBS) {
  puts $report "liberty   $lib"
}
flush $report

# ===========================================================================
# Session
# ===========================================================================

# The kit's Liberty files put timing groups on some output pins, which the
# timer skips with a warning a group
suppress_msg 1212
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
if {![link_design $::env(HANDOFF_DESIGN)]} {
  error "handoff_timing: $::env(HANDOFF_DESIGN) does not link"
}
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)

# Timer settings that an SDC does not carry, as the SDC's header asks
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# ===========================================================================
# Completeness of the constraints and parasitics
# ===========================================================================

# The timer's own reports, as text
proc captured {command} {
  sta::redirect_string_begin
  if {[catch {uplevel 1 $command} message]} {
    sta::redirect_string_end
    error $message
  }
  return [sta::redirect_string_end]
}

# Lines of a report after its title, as a count and the first few
proc listed {title text} {
  set names {}
  set inside 0
  foreach line [split $text \n] {
    if {[string match "$title*" [string trim $line]]} {
      set inside 1
      continue
    }
    if {$inside && [regexp {^\s+(\S+)\s*$} $line -> name]} {
      lappend names $name
    } elseif {$inside && [string trim $line] ne ""} {
      set inside 0
    }
  }
  return $names
}

# Inputs without a delay and endpoints without a check, with no exemption
set missing_inputs [listed "Warning: There" [captured {check_setup -verbose -no_input_delay}]]
set unconstrained [listed "Warning: There" [captured {check_setup -verbose -unconstrained_endpoints}]]
puts $report "no_input_delay        [llength $missing_inputs] [lrange $missing_inputs 0 9]"
puts $report "unconstrained         [llength $unconstrained] [lrange $unconstrained 0 9]"
flush $report

# An output that drives nothing has no net in the extraction, so it is
# counted apart from the drivers that miss their parasitics
set text [captured {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers} $text -> listed_count] ||
    ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  error "handoff_timing: report_parasitic_annotation is not understood"
}
set unannotated {}
set dangling 0
set kind ""
foreach line [split $text \n] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set kind unannotated
  } elseif {[regexp {^Found \d+ partially} $line]} {
    set kind partial
  } elseif {$kind eq "unannotated" && [regexp {^\s+(\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      # A port's net carries the port's name
      set net [get_nets -quiet $name]
    }
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
      incr dangling
    } else {
      lappend unannotated $name
    }
  }
}
if {[llength $unannotated] + $dangling != $listed_count} {
  error "handoff_timing: $listed_count unannotated drivers listed, [expr {[llength $unannotated] + $dangling}] read"
}
puts $report "unannotated_drivers   [llength $unannotated] [lrange $unannotated 0 9]"
puts $report "dangling_drivers      $dangling"
puts $report "partial_drivers       $partial"

set ports 0
foreach port [get_ports *] {
  incr ports
}
set references {}
foreach line [split [read [set sdc [open $::env(HANDOFF_SDC) r]]] \n] {
  if {[regexp {^set_(in|out)put_delay .*-reference_pin \[get_pins \{([^\}]*)\}\]} $line -> side pin]} {
    dict incr references $pin
  }
}
close $sdc
puts $report "ports                 $ports"
dict for {pin count} $references {
  puts $report "reference             $pin $count"
}
flush $report

# ===========================================================================
# Slack
# ===========================================================================

foreach {side word} {max setup min hold} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  puts $report [format "worst_%s_ps          %.3f" $word $worst]
  puts $report "begin paths $word"
  puts $report [string trim [captured [list report_checks -path_delay $side -group_path_count 10 -format end -digits 3]]]
  puts $report "end paths $word"
  # The worst path at each port, both ways, to compare the port budgets
  foreach {kind ports} [list input [all_inputs -no_clocks] output [all_outputs]] {
    foreach port [lsort -dictionary [lmap port $ports {get_full_name $port}]] {
      if {$kind eq "input"} {
        set paths [find_timing_paths -path_delay $side -from [get_ports $port]]
      } else {
        set paths [find_timing_paths -path_delay $side -to [get_ports $port]]
      }
      if {[llength $paths]} {
        puts $report [format "port_%s %s %s %.3f" $word $kind $port [sta::time_sta_ui [[lindex $paths 0] slack]]]
      }
    }
  }
  flush $report
}
puts $report "complete"
close $report
