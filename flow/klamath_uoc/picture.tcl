# Run as: QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/klamath_uoc/picture.tcl
# with PICTURE_ODB naming the database and PICTURE_PNG the image.
read_db $::env(PICTURE_ODB)

# Partitions, cells and signal wires. The supply mesh on M7 to M9 would hide everything below it.
set view {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  save_image -resolution 0.6 $::env(PICTURE_PNG)
}
gui::show $view false
