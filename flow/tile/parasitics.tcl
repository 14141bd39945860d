# ---------------------------------------------------------------------------
# parasitics.tcl  Tile wire estimates with clock nets on M5
# ---------------------------------------------------------------------------
# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M4 and M5 at about 19 ohm/um. Clock nets take M5's values instead.

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
