# ---------------------------------------------------------------------------
# pdn.tcl  Tile power grid from the M1 rails to M5 straps
# ---------------------------------------------------------------------------
# The tile's supply ends on M5, whose straps are the block pins. The top
# lands its M8 mesh on them through via stacks wherever an M8 strap crosses,
# so every strap runs the full core height at one pitch.

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name tile -voltage_domains CORE -pins M5

# Cell rails
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins

# Straps and block pins
add_pdn_stripe -grid tile -layer M5 -width $::env(TILE_STRAP_WIDTH) \
  -spacing $::env(TILE_STRAP_SPACING) -pitch $::env(TILE_STRAP_PITCH) \
  -offset $::env(TILE_STRAP_OFFSET)

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
