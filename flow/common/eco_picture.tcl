# Picture of a patched layout with the patch's wires marked

read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set handle [open $::env(ECO_NETS)]
set patch_nets [split [string trim [read $handle]] \n]
close $handle

# Find the box around the patch's wires, with a margin of 30 um
set box {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach name $patch_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    utl::error FLW 150 "eco picture: net $name has no wire"
  }
  set shapes [odb::dbWirePathItr]
  $shapes begin $wire
  while {[$shapes getNextPath $path]} {
    while {[$shapes getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set corners [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {$box eq {}} {
        set box $corners
      }
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, [lindex $corners 0])}] [expr {min($y0, [lindex $corners 1])}] \
        [expr {max($x1, [lindex $corners 2])}] [expr {max($y1, [lindex $corners 3])}]]
    }
  }
}
set margin [expr {30 * $dbu}]
set area [lmap value $box sign {-1 -1 1 1} {expr {double($value + $sign * $margin) / $dbu}}]
puts "eco picture: patch wires within [lmap value $area {format %.1f $value}] um"

# Draw the patch's area with only the patch's nets, highlighted, at 0.1 um a pixel, then the whole
# level with every signal net at PICTURE_RESOLUTION um a pixel and the patch's area boxed
set ::picture_area $area
set ::patch_nets $patch_nets
set view {
  gui::clear_highlights -1
  gui::clear_selections
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach name $::patch_nets {
    set found [select -type Net -name [string map {[ \\[ ] \\]} $name] -highlight 0]
    puts "eco picture: $name highlighted ($found)"
  }
  gui::clear_selections
  save_image -area $::picture_area -resolution 0.1 [file rootname $::env(STAGE_OUTPUT)]_area.png
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Rulers" visible true
  lassign $::picture_area x0 y0 x1 y1
  gui::add_ruler $x0 $y0 $x1 $y0
  gui::add_ruler $x1 $y0 $x1 $y1
  gui::add_ruler $x1 $y1 $x0 $y1
  gui::add_ruler $x0 $y1 $x0 $y0
  gui::fit
  save_image -resolution $::env(PICTURE_RESOLUTION) $::env(STAGE_OUTPUT)
}
file mkdir [file dirname $::env(STAGE_OUTPUT)]
gui::show $view false
puts "eco picture: wrote $::env(STAGE_OUTPUT) and its area"
