# ---------------------------------------------------------------------------
# report_timing.tcl  Setup and hold of a saved layout step by mode
# ---------------------------------------------------------------------------
# Environment: REPORT_ODB, REPORT_SDC, REPORT_MODES, SLOW_LIBS, FAST_LIBS,
# SET_RC, REPORT_FILE, and optionally REPORT_PARASITICS and REPORT_TREE.
# Each mode is read in a session of its own, so the script runs once for
# each. REPORT_PARASITICS is placement (the default), global_routing or a
# SPEF file. With REPORT_TREE=1 the built tree is timed, else ideal clocks.

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
set parasitics placement
if {[info exists ::env(REPORT_PARASITICS)]} {
  set parasitics $::env(REPORT_PARASITICS)
}
set ::clock_tree_built [expr {[info exists ::env(REPORT_TREE)] && $::env(REPORT_TREE)}]

read_db $::env(REPORT_ODB)
source $::env(SET_RC)

# Extracted parasitics go in ahead of the constraints, as in sign-off
if {$parasitics ni {placement global_routing}} {
  foreach corner {slow fast} {
    read_spef -corner $corner $parasitics
  }
}
read_sdc $::env(REPORT_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
if {$parasitics in {placement global_routing}} {
  estimate_parasitics -$parasitics
}

# Register inputs with a setup check, to show any registers lost behind a
# clock gate whose arc the case analysis disables
set register_inputs 0
set timed_inputs 0
foreach pin [all_registers -data_pins] {
  incr register_inputs
  set slack [get_property $pin slack_max]
  if {[string is double -strict $slack] && abs($slack) < 1e20} {
    incr timed_inputs
  }
}

set report [open $::env(REPORT_FILE) w]
puts $report "mode $::env(SIGNOFF_MODE)"
puts $report "register_inputs $register_inputs timed $timed_inputs"
foreach corner {slow fast} {
  puts $report [format "%-5s setup_slack_ps %9.2f setup_tns_ps %11.2f hold_slack_ps %9.2f hold_tns_ps %11.2f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
close $report

report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay max -corner slow
report_checks -path_delay min -corner fast
if {$::clock_tree_built} {
  report_clock_skew -corner slow
  report_clock_skew -corner fast
  report_clock_min_period
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
