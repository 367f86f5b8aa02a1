# Run as: QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl
# with DATABASE, PICTURE and WIDTH (pixels) set in the environment.
read_db $::env(DATABASE)

# Supplies, fill and names are hidden, so that the macros, the cells and the
# signal and clock wiring show at this size.
gui::show {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width $::env(WIDTH) $::env(PICTURE)
} false
