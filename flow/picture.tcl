# ----------------------------------------------------------------------------
# picture.tcl: picture of a placed or routed layout
# ----------------------------------------------------------------------------

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

gui::set_display_controls "Layers/*" visible false
foreach layer {M1 M2 M3 M4 M5 M6} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible false

file mkdir [file dirname $::env(PICTURE_PNG)]
save_image -resolution 0.08 $::env(PICTURE_PNG)
