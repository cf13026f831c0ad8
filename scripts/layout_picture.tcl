# ==============================================================================
# layout_picture.tcl : layout picture of a database for the README
# ==============================================================================

# Run under a virtual display:
#   xvfb-run -a openroad -exit -no_splash scripts/layout_picture.tcl
# with PICTURE_ODB and PICTURE_PNG set. The GUI draws inside gui::show.

read_db $::env(PICTURE_ODB)

set view {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
}
append view "\nsave_image -resolution 0.25 $::env(PICTURE_PNG)\n"

gui::show $view false
