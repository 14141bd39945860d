# ---------------------------------------------------------------------------
# stage_margin.tcl  Worst slack by pipeline stage, unit and port group
# ---------------------------------------------------------------------------
# Load only one corner a session, because the constraints take their port
# reference register from every corner loaded.

foreach name {MARGIN_ODB MARGIN_SPEF MARGIN_SDC} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    error "stage_margin: $name names no readable file"
  }
}
if {![info exists ::env(SIGNOFF_MODE)] || $::env(SIGNOFF_MODE) ni {func shift}} {
  error "stage_margin: SIGNOFF_MODE must be func or shift"
}

# Setup at the slow corner, hold at the fast one
set corner $::env(MARGIN_CORNER)
set check  [dict get {slow setup fast hold} $corner]
set delay  [dict get {setup max hold min} $check]

# ===========================================================================
# Design, parasitics and constraints
# ===========================================================================

foreach lib $::env(MARGIN_LIBS) {
  read_liberty $lib
}
read_db $::env(MARGIN_ODB)
source $::env(SET_RC)
read_spef $::env(MARGIN_SPEF)

set ::clock_tree_built 1
read_sdc $::env(MARGIN_SDC)
set_propagated_clock [all_clocks]

set block  [ord::get_db_block]
set design [$block getName]

set report [open $::env(MARGIN_REPORT) w]
puts $report "stage_margin $design"
puts $report "mode     $::env(SIGNOFF_MODE)"
puts $report "corner   $corner"
puts $report "check    $check"
puts $report "odb      $::env(MARGIN_ODB)"
puts $report "spef     $::env(MARGIN_SPEF)"
puts $report "sdc      $::env(MARGIN_SDC)"
foreach clock [all_clocks] {
  puts $report [format "clock    %s %.1f" [get_name $clock] [get_property $clock period]]
}

with_output_to_variable text {report_parasitic_annotation}
set unannotated 0
regexp {Found (\d+) unannotated} $text -> unannotated
puts $report "unannotated_drivers $unannotated"
flush $report

# ===========================================================================
# Stage of each tile register
# ===========================================================================

# Clock tree repeaters
proc clock_repeater {inst} {
  regexp {^(BUF|CKBUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

proc gated_registers {net stage} {
  upvar stage_of stage_of
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[clock_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          gated_registers [$output getNet] $stage
        }
      }
    } elseif {[[$inst getMaster] isSequential]} {
      set stage_of([string map {\\ ""} [$inst getName]]) $stage
    }
  }
}

# A tile register is in stage s when the stage clock gate g_gate[s] clocks
# it. The ungated valid and live bits carry their stage in their name, the lane strap
# is registered in stage 1 and the ungated output register is stage 17. The
# database escapes the brackets of these names, the timer does not.
array set stage_of {}
foreach inst [$block getInsts] {
  if {[regexp {^g_gate\[(\d+)\]\.} [string map {\\ ""} [$inst getName]] -> stage] && [string match ICG* [[$inst getMaster] getName]]} {
    set output [$inst findITerm GCLK]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      gated_registers [$output getNet] $stage
    }
  }
}
set tile_level [expr {[array size stage_of] > 0}]

proc tile_stage {name} {
  upvar stage_of stage_of
  if {[info exists stage_of($name)]} {
    return [format "stage %02d" $stage_of($name)]
  }
  if {[regexp {^live\[(\d+)\]} $name -> stage]} {
    return [format "stage %02d" $stage]
  }
  if {[regexp {^valid_s1} $name]} {
    return "stage 01"
  }
  if {[regexp {^lane\[} $name]} {
    return "stage 01"
  }
  if {[regexp {^u_coverage\.px_cov} $name]} {
    return "stage 17"
  }
  return "ungated [lindex [split $name .] 0]"
}

# ===========================================================================
# Endpoint groups
# ===========================================================================

# Stage, unit or hardened block of a cell
proc cell_group {cell} {
  upvar #0 tile_level tile_level
  set name [get_full_name $cell]
  if {[get_property $cell is_macro]} {
    return "macro [get_property $cell ref_name]"
  }
  if {$tile_level} {
    uplevel #0 [list tile_stage $name]
  } else {
    set unit [lindex [split $name .] 0]
    if {$unit eq $name} {
      return "unit (top)"
    }
    return "unit $unit"
  }
}

array set worst {}
array set count {}
array set failing {}
array set worst_pin {}

proc tally {group pin slack} {
  global worst count failing worst_pin
  if {![string is double -strict $slack] || [string match -nocase *inf* $slack] || abs($slack) > 1e20} {
    return
  }
  if {![info exists count($group)]} {
    set count($group) 0
    set failing($group) 0
  }
  incr count($group)
  if {$slack < 0} {
    incr failing($group)
  }
  if {![info exists worst($group)] || $slack < $worst($group)} {
    set worst($group) $slack
    set worst_pin($group) $pin
  }
}

set slack_property [dict get {max slack_max min slack_min} $delay]

# Register data, scan and enable pins
foreach pin [all_registers -data_pins] {
  tally [cell_group [get_cells -of_objects $pin]] [get_full_name $pin] [get_property $pin $slack_property]
}

# Clock gate enables
proc tally_inputs {cell group} {
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    if {[string tolower [get_property $pin lib_pin_name]] eq "clk"} {
      continue
    }
    tally $group [get_full_name $pin] [get_property $pin $::slack_property]
  }
}

foreach cell [get_cells -quiet -filter "ref_name =~ ICG*" *] {
  tally_inputs $cell [expr {$tile_level ? "clock gates" : [cell_group $cell]}]
}

# Inputs of hardened blocks
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set cell [get_cells [$inst getName]]
    tally_inputs $cell [cell_group $cell]
  }
}

# Ports are grouped by the name ahead of the first underscore, or by their
# own name where no other port shares that prefix. An input's slack is that
# of its worst path into a register, an output's that of the path from its
# register.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
array set port_names {}
set ports {}
foreach {direction list} [list input [all_inputs] output [all_outputs]] {
  foreach port $list {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    set base [lindex [split $name \[] 0]
    set prefix "$direction [lindex [split $base _] 0]"
    lappend port_names($prefix) $base
    lappend ports [list $prefix $base $name $port]
  }
}
foreach entry $ports {
  lassign $entry prefix base name port
  set group $prefix
  if {[llength [lsort -unique $port_names($prefix)]] == 1} {
    set group "[lindex $prefix 0] $base"
  }
  tally $group $name [get_property $port $slack_property]
}

# ===========================================================================
# Clock latency
# ===========================================================================

# Rising-edge insertion delay to registers and blocks
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        lappend macro_clock_pins $pin
      }
    }
  }
}

set latencies {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set macro_pins [lmap pin $macro_clock_pins {
    expr {$name in [lmap found [get_property $pin clocks] {get_name $found}] ? $pin : [continue]}
  }]
  set register_pins [lmap pin [all_registers -clock_pins -clock $clock] {
    expr {[get_property [get_cells -of_objects $pin] is_macro] ? [continue] : $pin}
  }]
  foreach {kind pins} [list registers $register_pins macros $macro_pins] {
    set sinks 0
    set sum 0.0
    set least ""
    set most ""
    foreach pin $pins {
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e20} {
        continue
      }
      incr sinks
      set sum [expr {$sum + ($early + $late) / 2.0}]
      set least [expr {$least eq "" ? $early : min($least, $early)}]
      set most [expr {$most eq "" ? $late : max($most, $late)}]
    }
    if {$sinks} {
      lappend latencies [format "latency  %-6s %-9s count %6d early_ps %8.2f mean_ps %8.2f late_ps %8.2f" \
        $name $kind $sinks $least [expr {$sum / $sinks}] $most]
    }
  }
}

# ===========================================================================
# Report
# ===========================================================================

# The worst group must hold the design's worst slack, or an endpoint was
# missed.
set overall [expr {$delay eq "max" ? [worst_slack -max] : [worst_slack -min]}]
set least ""
foreach group [array names worst] {
  if {$least eq "" || $worst($group) < $least} {
    set least $worst($group)
  }
}
puts $report [format "worst    %.2f" $overall]
puts $report [join $latencies \n]
puts $report [format "grouped  %.2f" $least]

foreach group [lsort -dictionary [array names count]] {
  puts $report [format "group    %-28s endpoints %6d failing %5d worst_ps %9.2f at %s" \
    [string map {" " :} $group] $count($group) $failing($group) $worst($group) $worst_pin($group)]
}
puts $report "complete"
close $report
