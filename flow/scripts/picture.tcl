foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# the image is drawn by the viewer, which runs the commands below and closes
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
set ::picture_resolution [expr {$height / $::env(PICTURE_PIXELS)}]
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution $::picture_resolution $::env(PICTURE_OUT)
} false
