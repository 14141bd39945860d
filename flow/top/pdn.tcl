# ---------------------------------------------------------------------------
# pdn.tcl  Top supply mesh on M8 and M9 with stacks to M5
# ---------------------------------------------------------------------------
# Bumps land on M9. The M8 pitch over the tiles sets how far apart the via
# stacks land on each tile's M5 straps, and so the drop along those straps
# that the tile counts in its own share.

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins M9

# Cell rails
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins

# M5 straps in the band, strip and channels, cut at the tiles
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(TOP_M5_PITCH) -offset 1.35

# Mesh
add_pdn_stripe -grid top -layer M8 -width $::env(TOP_M8_WIDTH) -pitch $::env(TOP_M8_PITCH) \
  -offset [expr {$::env(TOP_M8_PITCH) / 4.0}]

# Bump columns alternate VDD and VSS pads, so straps of both nets run at a
# quarter of the column pitch and two or three of each lie under every pad.
set bump_column [expr {$::env(TOP_BUMP_PITCH) / 2.0}]
add_pdn_stripe -grid top -layer M9 -width $::env(TOP_M8_WIDTH) -pitch [expr {$bump_column / 4.0}] \
  -offset [expr {$bump_column / 8.0}]

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# V6 cuts of pdngen's arrays stand 34 nm apart, where the rule deck asks
# for 45, so the stacks from M5 take a wider cut pitch. A full stack under
# a 1.6 um strap has M6 pads taller than the 0.64 um that M6 allows and V7
# rows beyond its M7 pad, so the stacks keep to TOP_STACK_ROWS rows.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows $::env(TOP_STACK_ROWS)
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tiles: stacks from their M5 straps to the mesh
define_pdn_grid -name tile -voltage_domains CORE -macro -cells rast_tile -halo 2.0
add_pdn_connect -grid tile -layers {M5 M8} -cut_pitch 0.078 -max_rows $::env(TOP_STACK_ROWS)
