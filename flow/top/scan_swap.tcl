# ---------------------------------------------------------------------------
# scan_swap.tcl  Scan flops in place of plain flops
# ---------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/scan.tcl

scan_swap scan_en
