# ---------------------------------------------------------------------------
# layout_hooks.tcl  Layout tool's own commands behind project procs
# ---------------------------------------------------------------------------

# Trial whose edits, wires included, are kept or taken back at its end
proc layout_trial_begin {} {
  begin_trial
}

proc layout_trial_end {choice} {
  if {$choice eq "keep"} {
    end_trial -keep
  } else {
    end_trial -undo
  }
}
