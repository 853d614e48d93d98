# Layout picture of the placed top

set stage place
set stage_input $::env(STAGE_INPUT)
source $::env(FLOW_COMMON)/open.tcl

# Show cells, macros and pins without the grid
# The viewer leaves out cells smaller than a few pixels, so the picture keeps 2 um a pixel.
set ::picture_resolution 2.0
set view {
  gui::clear_highlights -1
  gui::clear_selections
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
  save_image -resolution $::picture_resolution $::env(STAGE_OUTPUT)
}
file mkdir [file dirname $::env(STAGE_OUTPUT)]
gui::show $view false
if {![file exists $::env(STAGE_OUTPUT)]} {
  utl::error FLW 50 "no picture was written"
}
puts "place: wrote picture $::env(STAGE_OUTPUT)"
