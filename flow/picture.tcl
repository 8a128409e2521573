# ----------------------------------------------------------------------------
# picture.tcl: picture of a placed or routed layout
# ----------------------------------------------------------------------------

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
file mkdir [file dirname $::env(PICTURE_PNG)]

# Cells, SRAMs and the upper straps; the rails would cover the rows. The
# display settings work only inside the viewer, which runs unseen.
proc draw_picture {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/M5" visible true
  gui::set_display_controls "Layers/M6" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution 0.08 $::env(PICTURE_PNG)
}
gui::show draw_picture false
