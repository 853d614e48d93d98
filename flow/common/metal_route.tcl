# Route the patch's nets and hold every other wire

# Read the patched layout in a scratch session from its DEF
# The router also moves the wires of neighboring nets and the clock trunks, and marking them FIXED
# or dont_touch does not stop it. Every other net is therefore made special here, with its wires
# as special wires, and only the patch's routing leaves this session.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
set patched [file rootname $::env(STAGE_INPUT)]
read_def $patched.def
set block [ord::get_db_block]
set handle [open $patched.nets]
set patch_nets [split [string trim [read $handle]] \n]
close $handle
foreach name $patch_nets {
  if {[$block findNet $name] eq "NULL"} {
    utl::error FLW 130 "eco route: no net $name in $patched.def"
  }
}

# Collect the router's patches (RECT) of every net from the DEF
# The wire decoder does not give their offsets through the Tcl interface.
set rects [dict create]
set handle [open $patched.def]
set in_nets 0
set net_name ""
while {[gets $handle line] >= 0} {
  if {[string match "NETS *" $line]} {
    set in_nets 1
  } elseif {[string match "END NETS*" $line]} {
    set in_nets 0
  } elseif {$in_nets && [regexp {^\s*- (\S+)} $line -> name]} {
    set net_name $name
  }
  if {$in_nets && [regexp {(?:ROUTED|NEW) (\S+)[^(]*\( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line -> layer x y x1 y1 x2 y2]} {
    dict lappend rects $net_name [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
  }
}
close $handle
set tech [[ord::get_db] getTech]

# Turn every other net into a special net with the same shapes
# Unrouted nets, such as a partition output that the top does not read, become special too, so
# that the global router does not look for their pins within the patch's layers.
set held 0
set boxes 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set name [$net getName]
  set wire [$net getWire]
  if {[$net isSpecial] || [lsearch -exact $patch_nets $name] >= 0} {
    continue
  }
  if {$wire eq "NULL"} {
    $net setSpecial
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWirePathItr]
  $shapes begin $wire
  while {[$shapes getNextPath $path]} {
    while {[$shapes getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        set origin [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$origin xMin]}] [expr {[$shape yMin] - [$origin yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr boxes
    }
  }
  if {[dict exists $rects $name]} {
    foreach rect [dict get $rects $name] {
      lassign $rect layer x1 y1 x2 y2
      if {[set tech_layer [$tech findLayer $layer]] eq "NULL"} {
        utl::error FLW 132 "eco route: no layer $layer for a patch of $name"
      }
      odb::dbSBox_create $swire $tech_layer $x1 $y1 $x2 $y2 NONE
      incr boxes
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco route: $held nets held as special nets, $boxes shapes, [dict size $rects] of them with patches"

# Route the patch's nets within its layers
set_routing_layers -signal $::env(ECO_LAYERS)
set reports [file dirname $::env(STAGE_OUTPUT)]/reports
file mkdir $reports
global_route -congestion_report_file $reports/7_2_congestion.rpt -verbose
detailed_route -output_drc $reports/7_2_route_drc.rpt -verbose 1
set handle [open $reports/7_2_route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $handle]]
close $handle
puts "eco route: detailed route done, $violations violations"

# Mend antenna breaks with jumpers only, since a diode is a new cell
set antennas [check_antennas -report_file $reports/7_2_antennas.rpt]
if {$antennas > 0} {
  puts "eco route: $antennas nets break antenna rules, adding jumpers"
  repair_antennas -jumper_only -iterations 3
  detailed_route -output_drc $reports/7_2_route_drc.rpt -verbose 1
  set antennas [check_antennas -report_file $reports/7_2_antennas.rpt]
}
puts "eco route: $antennas nets break antenna rules"
if {$violations > 0 || $antennas > 0} {
  utl::error FLW 131 "eco route: $violations routing violations and $antennas antenna breaks remain"
}
write_def $::env(STAGE_OUTPUT)
puts "eco route: wrote $::env(STAGE_OUTPUT)"
