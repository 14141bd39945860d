# ---------------------------------------------------------------------------
# rast_tile.sdc  Tile constraints in the func and shift modes
# ---------------------------------------------------------------------------
# Units are ps and fF, as in the ASAP7 Liberty files.

# ===========================================================================
# Mode
# ===========================================================================

# Sign-off names the mode. Without it the layout flow times the func clock
# with scan_en free, so that shift paths get hold repair as well.
set tile_mode layout
if {[info exists ::env(SIGNOFF_MODE)]} {
  set tile_mode $::env(SIGNOFF_MODE)
}

set tile_period [dict get {func 1000.0 shift 10000.0 layout 1000.0} $tile_mode]

# ===========================================================================
# Clock clk
# ===========================================================================

create_clock -name clk -period $tile_period [get_ports clk]
set_clock_uncertainty -setup 30.0 [get_clocks clk]
set_clock_uncertainty -hold  8.0  [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Scan enable by mode
if {$tile_mode eq "func"} {
  # Functional mode: scan_en is held low, so every flop loads D and every
  # stage clock gate follows its valid bit.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$tile_mode eq "shift"} {
  # Shift mode: scan_en is held high, so every flop loads SI and every
  # stage clock gate is open.
  set_case_analysis 1 [get_ports scan_en]
}

# ===========================================================================
# Drivers and loads of every port
# ===========================================================================

set tile_inputs [all_inputs]
if {[info exists ::env(TILE_VIEW_SDC)]} {
  # Timing views leave the clock port undriven. A driver there is counted into
  # every arc of the abstract and hides hold at the top.
  set tile_inputs [all_inputs -no_clocks]
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $tile_inputs
set_load 5.0 [all_outputs]

# ===========================================================================
# Port budgets on clk
# ===========================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Broadcast word, valid and reset from the clones at the channel crossing
set broadcast [get_ports {bc_valid bc_data[*] rst_n}]
set_input_delay {*}$outside -max [expr {0.40 * $tile_period}] $broadcast
# The top aligns this clock pin with its own registers to within 15 ps at FF.
# The clone's clock-to-output (27 ps at FF, less the 5% early derate) covers
# that window and leaves 5 ps after a 6 ps margin for flat timing, so the
# rest of the hold padding is placed inside the tile.
set_input_delay {*}$outside -min 5.0 $broadcast

# Lane strap, tied at the top and registered at the input
set_input_delay {*}$outside -max [expr {0.40 * $tile_period}] [get_ports {lane_id[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {lane_id[*]}]

# Coverage byte to the collector
set_output_delay {*}$outside -max [expr {0.60 * $tile_period}] [get_ports {px_cov[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {px_cov[*]}]

# Scan chains and enable
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max [expr {0.50 * $tile_period}] $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max [expr {0.50 * $tile_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
