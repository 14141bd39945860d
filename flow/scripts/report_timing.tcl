# ---------------------------------------------------------------------------
# report_timing.tcl  Setup and hold of a placed layout by mode
# ---------------------------------------------------------------------------
# Environment: REPORT_ODB, REPORT_SDC, REPORT_MODES, SLOW_LIBS, FAST_LIBS,
# SET_RC and REPORT_FILE. Each mode is read in a session of its own, so the
# script runs once for each; the clocks are ideal until the tree is built.

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(SET_RC)
estimate_parasitics -placement

set report [open $::env(REPORT_FILE) w]
puts $report "mode $::env(SIGNOFF_MODE)"
foreach corner {slow fast} {
  puts $report [format "%-5s setup_slack_ps %9.2f setup_tns_ps %11.2f hold_slack_ps %9.2f hold_tns_ps %11.2f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
close $report

report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay max -corner slow
report_checks -path_delay min -corner fast
report_check_types -max_slew -max_capacitance -max_fanout -violators
