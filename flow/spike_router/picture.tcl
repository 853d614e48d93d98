# Layout picture of the placed top

set stage place
set stage_input $::env(STAGE_INPUT)
source $::env(FLOW_COMMON)/open.tcl

# Read the regions that global placement used
set regions {}
set stream [open [file dirname $::env(STAGE_INPUT)]/reports/3_1_regions.txt]
gets $stream
while {[gets $stream line] >= 0} {
  lappend regions [lrange [split $line \t] 0 4]
}
close $stream

# Show cells, macros and pins without the grid, each group's registers in its own colour
# The viewer leaves out cells smaller than a few pixels, so the picture keeps 2 um a pixel.
# Region outlines are drawn as rulers.
set ::picture_resolution 2.0
set view {
  gui::clear_highlights -1
  gui::clear_selections
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  set colour 0
  foreach patterns {{u_local_merge.* u_local_lookup.u_skid.*} {u_local_lookup.*} {u_ahb.* u_crossing.* u_config_bus.*}
    {u_spine0.* u_spine2.*} {u_spine1.* u_spine3.*}} {
    foreach pattern $patterns {
      select -type Inst -name $pattern -highlight $colour
    }
    incr colour
  }
  foreach region $::regions {
    lassign $region name x0 y0 x1 y1
    gui::add_ruler $x0 $y0 $x1 $y0 "" ${name}_south 0
    gui::add_ruler $x0 $y1 $x1 $y1 "" ${name}_north 0
    gui::add_ruler $x0 $y0 $x0 $y1 "" ${name}_west 0
    gui::add_ruler $x1 $y0 $x1 $y1 "" ${name}_east 0
  }
  gui::fit
  save_image -resolution $::picture_resolution $::env(STAGE_OUTPUT)
}
file mkdir [file dirname $::env(STAGE_OUTPUT)]
gui::show $view false
if {![file exists $::env(STAGE_OUTPUT)]} {
  utl::error FLW 50 "no picture was written"
}
puts "place: wrote picture $::env(STAGE_OUTPUT)"
