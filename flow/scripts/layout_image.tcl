# ---------------------------------------------------------------------------
# layout_image.tcl  Picture of a routed layout from its DEF
# ---------------------------------------------------------------------------
# Environment: IMAGE_LEFS, IMAGE_DEF and IMAGE_FILE. Runs in OpenROAD with
# its GUI offscreen (QT_QPA_PLATFORM=offscreen).

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# M1 and M2 are left out, since their rails and short wires only add noise
# and would make the file several times larger.
save_image -width 300 -display_option {Layers/M1 false} -display_option {Layers/M2 false} $::env(IMAGE_FILE)
