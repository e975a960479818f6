# picture of a placed or routed database: SVU_PICTURE_DB to SVU_PICTURE_PNG
read_db $::env(SVU_PICTURE_DB)
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::set_display_controls "Shape Types/*" visible true

  # fill and the supply straps would hide the cells and the signal routes
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false

  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  save_image -resolution [expr {$height / 450.0}] $::env(SVU_PICTURE_PNG)
  exit
} false
