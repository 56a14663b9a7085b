# Top layout picture

source [file join [file dirname [info script]] settings.tcl]

set stage [flow_env TOP_LAYOUT_PICTURE place]
set image [file join $BUILD_DIR $stage.png]

read_technology
read_def [file join $BUILD_DIR $stage.def]

proc draw_layout {image width} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Regions" visible true
  gui::set_display_controls "Blockages/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
  save_image -width $width $image
}

# draw in the viewer without a window
gui::show [list draw_layout $image [flow_env TOP_LAYOUT_PICTURE_WIDTH 1600]] false
puts "wrote $image"
