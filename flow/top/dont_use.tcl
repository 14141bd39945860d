# ---------------------------------------------------------------------------
# dont_use.tcl  Cells barred from repair after placement
# ---------------------------------------------------------------------------
# The flow's repair step after detailed placement sets no dont_use list of
# its own, so without this it sizes thousands of cells down to the weak
# xp33 and xp5 variants that every other stage bars.

set_dont_use $::env(DONT_USE_CELLS)
