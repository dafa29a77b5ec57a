# PICTURE_ODB names the database and PICTURE_PNG the image; make picture-LEVEL sets both.
read_db $::env(PICTURE_ODB)
# About 1,000 pixels across, whatever the level's size
set die [[ord::get_db_block] getDieArea]
set ::picture_resolution [expr {[ord::dbu_to_microns [$die dx]] / 1000.0}]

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
  save_image -resolution $::picture_resolution $::env(PICTURE_PNG)
}
gui::show $view false
