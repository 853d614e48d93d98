# Wire estimate against extraction

set clock_tree_built 1
set stage_input $::env(STAGE_INPUT)
set out $::env(COMPARE_OUT)
set compare_source $::env(COMPARE_SOURCE)
file mkdir $out

# Print progress
proc note {text} {
  puts "timing: $text"
}

# List the files written, in the stage's output unless the replayed stage writes its database there
proc finish {} {
  set written [lsort [glob -nocomplain -directory $::out *.txt *.spef]]
  if {$::compare_source ne "replay"} {
    set stream [open $::env(STAGE_OUTPUT) w]
    puts $stream [join $written "\n"]
    close $stream
  }
  note "done, [llength $written] files in $::out"
  exit
}

# Fail with a message that names the cause
proc fail {text} {
  puts "timing: FAIL, $text"
  exit 1
}

# Check the form and the inputs
# A replay runs the level's global route stage on its clock tree database, a reroute routes a
# global route database again as the top's estimate stage does, and both then estimate with each
# table on those routes. An extracted session times a routed database on its extraction, and a
# cells session lists a database's load pins and instances alone.
if {$compare_source ni {replay reroute extracted cells}} {
  fail "COMPARE_SOURCE is '$compare_source', not replay, reroute, extracted or cells"
}
foreach name {STAGE_INPUT COMPARE_LEVEL_SCRIPT COMPARE_FLOW_TABLE} {
  if {[info exists ::env($name)] && $::env($name) ne "" && ![file readable $::env($name)]} {
    fail "$name names $::env($name), which cannot be read"
  }
}

# Open the database, or run the level's stage script on it
if {$compare_source eq "replay"} {
  source $::env(COMPARE_LEVEL_SCRIPT)
  note "replayed [file tail $::env(COMPARE_LEVEL_SCRIPT)] on $stage_input"
} else {
  source $::env(FLOW_COMMON)/open.tcl
}
set corners $::env(CORNERS)
if {[lindex $corners 0] ne "slow"} {
  fail "the session's first corner is [lindex $corners 0], not slow"
}

# Time the functional mode alone, as the final timing does
# The flow's stages leave scan_en and test_mode free; holding them at 0 here gives both sides of
# the comparison the same paths.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_propagated_clock [all_clocks]

# Write each endpoint's worst setup slack at slow and hold slack at every corner
proc write_endpoints {file} {
  set stream [open $file w]
  set count 0
  foreach {check delay scene} [concat {setup max slow} [concat {*}[lmap corner $::corners {list hold min $corner}]]] {
    set paths [find_timing_paths -path_delay $delay -corner $scene -group_path_count 10000000 \
      -endpoint_path_count 1 -slack_max 1e6]
    foreach path $paths {
      puts $stream [format "%s %s %s %.4f" $check $scene [get_full_name [get_property $path endpoint]] \
        [get_property $path slack]]
      incr count
    }
  }
  close $stream
  if {$count == 0} {
    fail "no timed endpoint for $file"
  }
  note "wrote $count endpoint slacks to $file"
}

# Write every load pin's capacitance at slow, and each instance with its cell
proc write_pins {file} {
  set stream [open $file w]
  foreach pin [get_pins -hierarchical *] {
    set port [$pin liberty_port]
    if {$port eq "NULL" || [get_property $pin direction] ne "input"} {
      continue
    }
    puts $stream [format "%s %.6g" [get_full_name $pin] [get_property $port capacitance]]
  }
  close $stream
  set stream [open [file rootname $file]_cells.txt w]
  foreach inst [$::block getInsts] {
    puts $stream "[$inst getName] [[$inst getMaster] getName]"
  }
  close $stream
  note "wrote load pins and instances to $file"
}

# List a database's pins and instances
if {$compare_source eq "cells"} {
  write_pins $out/pins_stage.txt
  finish
}

# Time the routed layout on its extraction
if {$compare_source eq "extracted"} {
  foreach corner $corners {
    set spef $::env(COMPARE_SPEF)$corner.spef
    if {![file readable $spef]} {
      fail "the extraction $spef cannot be read"
    }
    read_spef -corner $corner $spef
  }
  write_endpoints $out/endpoints_extracted.txt
  write_pins $out/pins_extracted.txt
  finish
}

# Route the global route database again, as the top's estimate stage does
if {$compare_source eq "reroute"} {
  source $::env(FASTROUTE_TCL)
  pin_access
  global_route -congestion_iterations $::env(ROUTE_ITERATIONS) -allow_congestion
  note "routed $stage_input again"
}
write_pins $out/pins_estimate.txt

# Estimate with a table of layer values and write its endpoints and wires
proc estimate {name} {
  estimate_parasitics -global_routing -spef_file $::out/$name.spef
  foreach corner $::corners {
    if {![file exists $::out/$name.spef] && [file exists $::out/${name}_$corner.spef]} {
      file rename -force $::out/${name}_$corner.spef $::out/$name.spef
    }
  }
  if {![file exists $::out/$name.spef]} {
    fail "estimate_parasitics wrote no SPEF for $name"
  }
  foreach corner [lrange $::corners 1 end] {
    file delete $::out/${name}_$corner.spef
  }
  note "estimated the wires with the $name table"
}

# Estimate with the level's own table
source $::env(COMPARE_FLOW_TABLE)
estimate flow
write_endpoints $out/endpoints_flow.txt

# Estimate from placement, as the tree stage does
# The platform's set_wire_rc stands unless the level names its layers (COMPARE_PLACEMENT_LAYERS),
# whose technology values are then averaged.
if {[info exists ::env(COMPARE_PLACEMENT_LAYERS)] && $::env(COMPARE_PLACEMENT_LAYERS) ne ""} {
  set_wire_rc -signal -layers $::env(COMPARE_PLACEMENT_LAYERS)
  set_wire_rc -clock -layers $::env(COMPARE_PLACEMENT_LAYERS)
}
estimate_parasitics -placement
note "estimated the wires from placement"
write_endpoints $out/endpoints_placement.txt

# Estimate with one unit layer at a time, the others near zero
# Each run gives the wire length of every segment on that layer (1 ohm and 0.1 fF per um),
# or the via count (1 ohm a cut), so the fit can rebuild the estimate for any table. A value of
# zero would stand for no value, and the estimate would take the technology's instead.
set layers $::env(COMPARE_LAYERS)
set vias $::env(COMPARE_VIAS)
set off 1.0e-12
foreach unit [concat $layers $vias] {
  foreach layer $layers {
    set resistance [expr {$layer eq $unit ? 1.0e-3 : $off}]
    set capacitance [expr {$layer eq $unit ? 1.0e-4 : $off}]
    set_layer_rc -corner slow -layer $layer -resistance $resistance -capacitance $capacitance
  }
  foreach via $vias {
    set_layer_rc -corner slow -via $via -resistance [expr {$via eq $unit ? 1.0e-3 : $off}]
  }
  estimate unit_$unit
}

# Fit the table, then estimate with it on the same routes
if {[info exists ::env(COMPARE_FIT_COMMAND)] && $::env(COMPARE_FIT_COMMAND) ne ""} {
  note "fitting: $::env(COMPARE_FIT_COMMAND)"
  set failed [catch {exec {*}$::env(COMPARE_FIT_COMMAND) 2>@1} message]
  foreach line [split $message "\n"] {
    puts $line
  }
  if {$failed} {
    fail "the fit failed"
  }
  source $::env(COMPARE_FIT_TABLE)
  estimate fitted
  write_endpoints $out/endpoints_fitted.txt
}
finish
