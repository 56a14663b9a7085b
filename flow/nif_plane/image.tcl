# Plane layout picture

source [file join [file dirname [info script]] settings.tcl]

set stage [flow_env LAYOUT_IMAGE_STAGE place]
set image [file join $BUILD_DIR $stage.png]

read_technology
read_def [file join $BUILD_DIR $stage.def]

# Draw the banks, the upper straps and the density of the cells rather
# than each cell, which keeps the picture small.
proc draw_layout {image width} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_heatmap Placement GridX 20
  gui::set_heatmap Placement GridY 20
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Layers/Metal5" visible true
  gui::set_display_controls "Layers/TopMetal1" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
  save_image -width $width $image
}

# draw in the viewer without a window
gui::show [list draw_layout $image [flow_env LAYOUT_IMAGE_WIDTH 700]] false
puts "wrote $image"
