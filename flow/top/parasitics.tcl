# ---------------------------------------------------------------------------
# parasitics.tcl  Top wire estimates, clock nets and supply layers
# ---------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices clock wires at 51 ohm/um, while the tree is routed on
# M4 to M7 at 12 to 20 ohm/um. Clock nets take M5's values instead.
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops the supply drop
# analysis of the final report. The values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
