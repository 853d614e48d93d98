# Routed partition picture

set stage_input $::env(STAGE_INPUT)
source $::env(FLOW_COMMON)/open.tcl

# Show cells, macros, pins and signal wires without the grid, about 600 pixels across to keep
# the file small, or at PICTURE_RESOLUTION um a pixel
# At 600 pixels the top's 7 mm showed only its long Metal5 buses, since the viewer leaves out
# shapes smaller than a few pixels.
set width [expr {double([[$block getDieArea] dx]) / $dbu}]
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set ::picture_resolution $::env(PICTURE_RESOLUTION)
} else {
  set ::picture_resolution [expr {$width / 600}]
}
set view {
  gui::clear_highlights -1
  gui::clear_selections
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
  save_image -resolution $::picture_resolution $::env(STAGE_OUTPUT)
}
file mkdir [file dirname $::env(STAGE_OUTPUT)]
gui::show $view false
puts "picture: wrote $::env(STAGE_OUTPUT)"
