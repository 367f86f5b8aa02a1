# ROUTED PARTITION PICTURE
# LAYOUT_DATABASE and LAYOUT_PICTURE name the files, and QT_QPA_PLATFORM is
# offscreen where there is no display. Supplies, fill and names are hidden,
# so that the macros, the cells and the signal and clock wiring show at this
# size.
read_db $::env(LAYOUT_DATABASE)
set ::layout_picture $::env(LAYOUT_PICTURE)
gui::show {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width 240 $::layout_picture
} false
