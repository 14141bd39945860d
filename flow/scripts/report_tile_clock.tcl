# ---------------------------------------------------------------------------
# report_tile_clock.tcl  Tile clock pins against their broadcast copies
# ---------------------------------------------------------------------------
# Environment: CLOCK_ODB, CLOCK_LIBS, CLOCK_SDC, SET_RC, CLOCK_PARASITICS and
# CLOCK_REPORT. CLOCK_LIBS holds the views of one corner only, as sign-off
# times one corner a session. CLOCK_PARASITICS is placement, global_routing
# or a SPEF file.

foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_db $::env(CLOCK_ODB)
source $::env(SET_RC)

set parasitics $::env(CLOCK_PARASITICS)
if {$parasitics ni {placement global_routing}} {
  read_spef $parasitics
}
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
if {$parasitics in {placement global_routing}} {
  estimate_parasitics -$parasitics
}

# Rising-edge arrival of clk at a pin, midway between early and late
proc rise_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "report_tile_clock: no arrival of clk at $pin"
  }
  return [expr {($early + $late) / 2.0}]
}

# Register behind a tile input, through its inverter and any repeaters
proc driving_register {net} {
  for {set depth 0} {$depth < 10 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      return $inst
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set block [ord::get_db_block]
set report [open $::env(CLOCK_REPORT) w]
puts $report "kind\ttile\tname\tarrival_ps\tslew_ps"

set tiles {}
foreach tile [$block getInsts] {
  if {[[$tile getMaster] isBlock]} {
    lappend tiles [$tile getName]
  }
}

foreach inst [lsort -dictionary $tiles] {
  set tile [$block findInst $inst]
  set clock_pin [get_pins $inst/clk]
  set slew [get_property $clock_pin slew_max]
  puts $report [format "pin\t%s\tclk\t%.3f\t%.3f" $inst [rise_arrival $clock_pin] $slew]

  # Broadcast and reset pins, each fed by a copy through one inverter
  set copies {}
  foreach iterm [$tile getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![regexp {^(bc_valid|bc_data\[\d+\]|rst_n)$} $name]} {
      continue
    }
    set register [driving_register [$iterm getNet]]
    if {$register ne ""} {
      dict set copies [$register getName] 1
    }
  }
  foreach copy [lsort [dict keys $copies]] {
    puts $report [format "copy\t%s\t%s\t%.3f\t" $inst $copy [rise_arrival [get_pins $copy/CLK]]]
  }
}

# Every register of the top, for the spread of the tree
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro]} {
    continue
  }
  puts $report [format "register\t\t%s\t%.3f\t" [get_full_name $cell] [rise_arrival $pin]]
}
close $report
puts "report_tile_clock: written $::env(CLOCK_REPORT)"
