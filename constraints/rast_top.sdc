# ---------------------------------------------------------------------------
# rast_top.sdc  Top-level constraints in the func and shift modes
# ---------------------------------------------------------------------------
# Units are ps and fF, as in the ASAP7 Liberty files.

# ===========================================================================
# Mode
# ===========================================================================

# Sign-off names the mode. Without it the layout flow times the func clocks
# with scan_en free, so that shift paths get hold repair as well.
set top_mode layout
if {[info exists ::env(SIGNOFF_MODE)]} {
  set top_mode $::env(SIGNOFF_MODE)
}

set core_period [dict get {func 1000.0 shift 10000.0 layout 1000.0} $top_mode]
set apb_period  [dict get {func 5000.0 shift 10000.0 layout 5000.0} $top_mode]

# ===========================================================================
# Clocks
# ===========================================================================

create_clock -name clk  -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period  [get_ports pclk]

set_clock_uncertainty -setup 30.0  [get_clocks clk]
set_clock_uncertainty -hold  8.0   [get_clocks clk]
set_clock_uncertainty -setup 150.0 [get_clocks pclk]
set_clock_uncertainty -hold  8.0   [get_clocks pclk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Scan enable by mode
if {$top_mode eq "func"} {
  # Functional mode: scan_en is held low, so every flop loads D and every
  # clock gate follows its enable.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$top_mode eq "shift"} {
  # Shift mode: scan_en is held high, so every flop loads SI and every
  # clock gate is open.
  set_case_analysis 1 [get_ports scan_en]
}

# ===========================================================================
# Drivers and loads of every port
# ===========================================================================

set top_inputs [all_inputs]
if {[info exists ::env(TOP_VIEW_SDC)]} {
  # Timing views leave the clock ports undriven. A driver there is counted
  # into every arc of the view.
  set top_inputs [all_inputs -no_clocks]
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $top_inputs
set_load 5.0 [all_outputs]

source /opt/signoff/sdc.tcl
if {[info exists ::env(FLAT_PORT_REFERENCE)]} {
  # Flat timing names the top's own reference register, since the tiles'
  # registers would move the mean
  set core_outside [list -clock clk -reference_pin [get_pins $::env(FLAT_PORT_REFERENCE)]]
} else {
  set core_outside [at_mean_arrival clk]
}
set apb_outside  [at_mean_arrival pclk]

# ===========================================================================
# Triangle port on clk
# ===========================================================================

set triangle_inputs [get_ports {tri_valid tri_data[*]}]
set_input_delay {*}$core_outside -max 450.0 $triangle_inputs
set_input_delay {*}$core_outside -min 0.0   $triangle_inputs
set_output_delay {*}$core_outside -max 450.0 [get_ports tri_ready]
set_output_delay {*}$core_outside -min 0.0   [get_ports tri_ready]

# ===========================================================================
# Coverage port on clk
# ===========================================================================

set_input_delay {*}$core_outside -max 350.0 [get_ports cov_credit]
set_input_delay {*}$core_outside -min 0.0   [get_ports cov_credit]

set coverage_outputs [get_ports {cov_valid cov_data[*]}]
set_output_delay {*}$core_outside -max 350.0 $coverage_outputs
set_output_delay {*}$core_outside -min 0.0   $coverage_outputs

# ===========================================================================
# APB port on pclk
# ===========================================================================

set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb_outside -max 2500.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0    $apb_inputs

set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -max 2500.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0    $apb_outputs

# ===========================================================================
# Scan ports
# ===========================================================================

# Each chain is shifted on the edge of its own clock. The last chain holds
# the APB clock's flops, which the scan stitching asserts.
set apb_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < $apb_chain} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set scan_inputs  [get_ports [concat scan_en $core_scan_in]]
set scan_outputs [get_ports $core_scan_out]
set_input_delay  {*}$core_outside -max [expr {0.20 * $core_period}] $scan_inputs
set_input_delay  {*}$core_outside -min 0.0 $scan_inputs
set_output_delay {*}$core_outside -max [expr {0.20 * $core_period}] $scan_outputs
set_output_delay {*}$core_outside -min 0.0 $scan_outputs

set apb_scan_in  [get_ports "scan_in\[$apb_chain\]"]
set apb_scan_out [get_ports "scan_out\[$apb_chain\]"]
set_input_delay  {*}$apb_outside -max [expr {0.20 * $core_period}] $apb_scan_in
set_input_delay  {*}$apb_outside -min 0.0 $apb_scan_in
set_output_delay {*}$apb_outside -max [expr {0.20 * $core_period}] $apb_scan_out
set_output_delay {*}$apb_outside -min 0.0 $apb_scan_out

# ===========================================================================
# Resets
# ===========================================================================

# Each reset may change at any time and reaches only the first flop of a
# two-flop synchronizer in its own domain, which has no asynchronous pin.
# An input delay of zero against that domain's clock starts the path at the
# pin, so the first flop is a constrained endpoint.
set_input_delay -clock clk  0.0 [get_ports rst_n]
set_input_delay -clock pclk 0.0 [get_ports presetn]

# The pin-to-synchronizer path is bounded by one clk period, whatever the
# clock latency, in place of a setup check against an edge that the pin
# does not follow. Its hold check is removed because the synchronizer takes
# a reset that changes on either side of the edge, one cycle apart.
set reset_inputs [get_ports {rst_n presetn}]
set_max_delay -ignore_clock_latency -from $reset_inputs $core_period
set_false_path -hold -from $reset_inputs

# ===========================================================================
# Crossings between clk and pclk
# ===========================================================================

# The clocks are asynchronous. Every crossing ends on a two-flop synchronizer
# or on data held stable by a four-phase handshake, so the path is bounded by
# one period of clk to keep the synchronizer's settling time, and its hold
# check is removed.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $core_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
