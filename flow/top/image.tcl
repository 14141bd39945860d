# ---------------------------------------------------------------------------
# image.tcl  Picture of the top from its DEF
# ---------------------------------------------------------------------------
# Environment: IMAGE_LEFS, IMAGE_DEF and IMAGE_FILE. Runs in OpenROAD with
# its GUI offscreen (QT_QPA_PLATFORM=offscreen). The M8 and M9 mesh covers
# the whole die, so the supply nets are left out of the picture.

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

gui::set_display_controls "*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Rows" visible false
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

save_image -resolution 0.95 $::env(IMAGE_FILE)
