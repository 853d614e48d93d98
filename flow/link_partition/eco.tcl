# Routed timing repair

set clock_tree_built 1
set stage_input $::env(STAGE_INPUT)
source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/edits.tcl
source $::env(FLOW_DIR)/slack.tcl
source $::env(FLOW_DIR)/split_nets.tcl
set reports [file dirname $::env(STAGE_OUTPUT)]/reports
file mkdir $reports

# Time the routed database on the wires that the stage before extracted
set eco_name $::env(ECO_NAME)
set cell_prefix $::env(ECO_CELL_PREFIX)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)$corner.spef
}

# Find the next drive strength of a cell, if the library has one that may be used
proc next_size {master} {
  if {![regexp {^(.*)_(\d+)$} $master -> base size]} {
    return ""
  }
  set sizes {}
  foreach cell [get_lib_cells */${base}_*] {
    set name [get_name $cell]
    if {[regexp "^${base}_(\\d+)\$" $name -> other] && $other > $size &&
        [lsearch $::env(DONT_USE_CELLS) $name] < 0} {
      lappend sizes $other
    }
  }
  if {[llength $sizes] == 0} {
    return ""
  }
  return ${base}_[lindex [lsort -integer $sizes] 0]
}
proc endpoint_slack {pin delay} {
  return [get_property [lindex [find_timing_paths -to $pin -path_delay $delay] 0] slack]
}

# Relieve each signal net near Liberty's capacitance or slew limit at its driver
# The driver takes its next drive strength, whose limit is higher, or else a buffer beside it
# takes the net. The limits are tightened for this session only, because signoff's extraction
# reads a few fF more than the flow's on the longest nets. Clock nets are left to the tree.
set_max_capacitance $::env(ECO_CAP_LIMIT) [current_design]
set_max_transition $::env(ECO_SLEW_LIMIT) [current_design]
utl::teeStringBegin
report_check_types -max_slew -max_capacitance -violators
set heavy_report [utl::teeStringEnd]
set heavy_nets {}
foreach line [split $heavy_report "\n"] {
  if {[regexp {^(\S+)\s.*\(VIOLATED\)\s*$} $line -> name] && [llength [get_pins -quiet $name]] == 1} {
    lappend heavy_nets [get_full_name [get_nets -of_objects [get_pins $name]]]
  }
}
set resized {}
set added {}
foreach net [lsort -unique $heavy_nets] {
  if {[[$block findNet [string map {[ \\[ ] \\]} $net]] getSigType] eq "CLOCK"} {
    continue
  }
  set driver [get_pins -of_objects [get_nets $net] -filter "direction == output"]
  if {[llength $driver] != 1} {
    continue
  }
  set cell [get_cells -of_objects $driver]
  set larger [next_size [get_property $cell ref_name]]
  if {$larger ne ""} {
    replace_cell $cell $larger
    lappend resized [get_full_name $cell]
    puts "eco: $net driver [get_full_name $cell] now $larger"
  } else {
    set box [[$block findInst [string map {[ \\[ ] \\]} [get_full_name $cell]]] getBBox]
    set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    set loads [get_pins -of_objects [get_nets $net] -filter "direction == input"]
    insert_buffer -buffer_cell $::env(SPLIT_BUFFER) -load_pins $loads -location $location \
      -buffer_name ${cell_prefix}_drive_[llength $added] -net_name ${cell_prefix}_drive_[llength $added]_net
    lappend added [new_driver [lindex $loads 0]]
    puts "eco: $net driven through a buffer beside [get_full_name $cell]"
  }
}

# List the endpoints within the margin of a miss
set misses [slack_misses $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)]
puts "eco: [llength $misses] endpoints to repair"

# Upsize cells on the worst path to each endpoint that misses setup, one cell a step
# Each step keeps the single change that gains most at that endpoint, and stops at the margin.
foreach endpoint $misses {
  set pin [get_pins $endpoint]
  for {set step 0} {$step < $::env(ECO_STEPS)} {incr step} {
    set slack [endpoint_slack $pin max]
    if {$slack >= $::env(ECO_SETUP_MARGIN)} {
      break
    }
    # Take the path's cells before any trial, because a change of cell ends the path object
    set cells {}
    set path [lindex [find_timing_paths -to $pin -path_delay max] 0]
    foreach point [get_property $path points] {
      set driver [get_property $point pin]
      if {[get_property $driver direction] eq "output"} {
        lappend cells [get_cells -of_objects $driver]
      }
    }
    set best ""
    set best_slack $slack
    foreach cell $cells {
      set master [get_property $cell ref_name]
      set larger [next_size $master]
      if {$larger eq "" || [string match scan_lockup_* [get_full_name $cell]]} {
        continue
      }
      replace_cell $cell $larger
      set trial [endpoint_slack $pin max]
      replace_cell $cell $master
      if {$trial > $best_slack} {
        set best [list $cell $larger]
        set best_slack $trial
      }
    }
    if {$best eq ""} {
      break
    }
    replace_cell {*}$best
    lappend resized [get_full_name [lindex $best 0]]
  }
  puts [format "eco: %s setup slack %.3f ns" $endpoint [endpoint_slack $pin max]]
}

# Delay the data into each endpoint within the hold margin, one delay cell at a time
foreach endpoint $misses {
  set pin [get_pins $endpoint]
  for {set step 0} {$step < 3 && [endpoint_slack $pin min] < $::env(ECO_HOLD_MARGIN)} {incr step} {
    set name ${cell_prefix}_hold_[llength $added]
    insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins $pin -buffer_name $name -net_name ${name}_net
    lappend added [new_driver $pin]
  }
  if {$step > 0} {
    puts [format "eco: %s hold slack %.3f ns" $endpoint [endpoint_slack $pin min]]
  }
}
# Size cells down where the extracted slack allows
if {$::env(ECO_SIZE_DOWN)} {
  source $::env(FLOW_COMMON)/size_down.tcl
  lappend resized {*}[size_down_cells $::env(ECO_SIZE_DOWN_MARGIN) $::env(ECO_SIZE_DOWN_SLEW)]
}
set resized [lsort -unique $resized]
puts "eco: [llength $resized] cells resized, [llength $added] cells added"
slack_summary eco "repaired on extracted wires"

if {[llength $resized] + [llength $added] > 0} {
  # Legalize only the changed cells, holding every other cell in place
  # The database escapes the brackets in instance names, and the timer does not.
  remove_fillers
  set changed [lmap name [concat $resized $added] {string map {[ \\[ ] \\]} $name}]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
  }
  legalize_changed $changed

  # Strip the wires of every net on a changed or moved cell, so that the router lays them again
  set touched {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $changed [$inst getName]] >= 0 || [dict get $before [$inst getName]] ne [$inst getLocation]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend touched $net
        }
      }
    }
  }
  set touched [lsort -unique $touched]
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [llength $touched] nets to route again"

  # Route the stripped nets, repair their antennas and fill the rows again
  source $::env(FASTROUTE_TCL)
  global_route -congestion_iterations 50 -congestion_report_file $reports/${eco_name}_congestion.rpt
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  set route_args [list -output_drc $reports/${eco_name}_drc.rpt -verbose 1]
  detailed_route {*}$route_args
  set antenna_report $reports/${eco_name}_antennas.rpt
  source $::env(FLOW_DIR)/antennas.tcl
}

# Write the database, then time it on freshly extracted wires
write_db $::env(STAGE_OUTPUT).partial
if {[llength $resized] + [llength $added] > 0} {
  set spef_prefix $reports/${eco_name}_
  source $::env(FLOW_DIR)/extract.tcl
  slack_summary eco "routed again and extracted"
  puts "eco: [llength [slack_misses]] endpoints still miss"
} else {
  # Nothing changed, so the wires are those that the stage before extracted, and the next round
  # reads them under this round's name
  foreach {corner factor} $::env(RC_FACTORS) {
    file copy -force $::env(ECO_SPEF)$corner.spef $reports/${eco_name}_$corner.spef
  }
  puts "eco: no change, the extraction of the stage before stands"
}

file rename -force $::env(STAGE_OUTPUT).partial $::env(STAGE_OUTPUT)
puts "eco: wrote $::env(STAGE_OUTPUT)"
