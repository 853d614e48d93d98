# Top-level routed repair judged on the route's own extraction
#
# The sizing rounds of eco.tcl estimate every net that a change touches from its placement with
# the top's wire table, and in the crowded spine those nets came out 0.28 to 0.70 ns slower once
# they were routed and extracted (runs/spike_router/route_finish.rst). This round changes only
# the masters of cells, which keeps every net and its extracted parasitics in the session, so the
# timing that judges each change is the last round's extraction with the new cells' pin
# capacitances and drive. The nets of a changed cell are routed again afterwards; their wires can
# differ near its pins, and where the larger cell does not fit its old place and moves.
#
# On each path that misses ECO_SETUP_MARGIN at slow, worst endpoint first, each cell is tried,
# slowest stage first:
#   - a hold cell (a delay cell of ECO_HOLD_CELLS) as each faster cell of that list, while the
#     hold slack through it keeps ECO_UNHOLD_MARGIN at every corner;
#   - any other logic cell as each larger drive of its own function.
# The cell keeps the least change that gives four fifths of the best gain in the margin shortfall
# of the endpoints (the sum of what each lacks of ECO_SETUP_MARGIN), if that gain is 5 ps or more,
# while the worst setup slack at slow does not fall, hold at every corner stays at least at the
# smaller of its value before and ECO_HOLD_FLOOR, and no slew or capacitance limit is newly
# missed, and the cell's row has room for it. Cells on clock nets, memories and partitions keep
# their masters. Passes repeat, up to ECO_PASSES, until one changes nothing.
#
# A larger cell takes free sites of its own row within ECO_ROOM, and the cells between slide
# aside. The legalizer then checks the changed cells with every other cell held (one that it
# would move more than ECO_MAX_MOVE from there keeps its old master), the nets on every changed
# or moved cell are routed again by the detailed router, and the layout is extracted, as in
# eco.tcl. eco.tcl keeps its own copy of those steps, since it is the script of the rounds whose
# database this round starts from.

set clock_tree_built 1
set stage_input $::env(STAGE_INPUT)
source $::env(FLOW_COMMON)/open.tcl
source [file join [file dirname [info script]] helpers.tcl]
set partition_flow [file normalize [file join $::env(FLOW_DIR) .. link_partition]]
source $partition_flow/slack.tcl
set_dont_use $::env(DONT_USE_CELLS)
set reports [file dirname $::env(STAGE_OUTPUT)]/reports
file mkdir $reports
set eco_name $::env(ECO_NAME)
set margin $::env(ECO_SETUP_MARGIN)
set slow [sta::find_scene slow]
set_top_wire_rc

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)$corner.spef
}
slack_summary eco "extracted"

# Cells that keep their master: every cell on a clock net (the tree's cells, clock gates and
# registers), memories, partitions, tie cells and fill
proc routed_fixed {cell} {
  set master [get_property $cell ref_name]
  if {$master in [list $::memory_master link_partition] || [string match sg13g2_*lgcp* $master]
      || [string match sg13g2_tie* $master] || [string match sg13g2_fill* $master]
      || [string match sg13g2_decap* $master] || [string match sg13g2_antenna* $master]} {
    return 1
  }
  foreach iterm [[sta::sta_to_db_inst $cell] getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# The masters that a cell may take, the least change first: faster hold cells, or larger drives
# of its own function
proc routed_candidates {master} {
  if {[string match sg13g2_dlygate* $master]} {
    set holds $::env(ECO_HOLD_CELLS)
    return [lreverse [lrange $holds 0 [expr {[lsearch -exact $holds $master] - 1}]]]
  }
  if {![regexp {^(.*)_(\d+)$} $master -> base size]} {
    return {}
  }
  set sizes {}
  foreach cell [get_lib_cells */${base}_*] {
    set name [get_name $cell]
    if {[regexp "^${base}_(\\d+)\$" $name -> other] && $other > $size &&
        [lsearch -exact $::env(DONT_USE_CELLS) $name] < 0} {
      lappend sizes $other
    }
  }
  return [lmap other [lsort -integer -unique $sizes] {string cat ${base}_ $other}]
}

# Figures that judge a trial
proc routed_shortfall {endpoints} {
  set total 0.0
  foreach pin $endpoints {
    set total [expr {$total + min(0.0, [get_property $pin slack_max] - $::margin)}]
  }
  return $total
}
proc routed_hold {} {
  return [lmap corner $::env(CORNERS) {sta::worst_slack_scene [sta::find_scene $corner] min}]
}
proc routed_drive_misses {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# Record every cell's master and place, to find what the round changes
set masters_before [dict create]
set places_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
  dict set places_before [$inst getName] [$inst getLocation]
}

# Room for larger cells
# The rows' fill cells (FILL_CELLS) mark the free sites of the routed layout. A larger master
# takes free sites of its own row within ECO_ROOM um of the cell, and the placed cells between
# push aside by what it takes, so that no cell moves farther than the width that the cell gains.
# The legalizer is not used here: it holds every other cell and moved resized cells in full rows
# up to 94.5 um from their nets. Each row is kept as a list of {x1 x2 name free} spans in
# database units, in order; a gap between spans, a macro, a partition or a cell that is not
# merely placed ends the room on that side.
set row_spans [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set free [expr {[[$inst getMaster] getName] in $::env(FILL_CELLS)}]
  set movable [expr {$free || [$inst getPlacementStatus] eq "PLACED"}]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$inst getName] $free $movable]
}
foreach y [dict keys $row_spans] {
  dict set row_spans $y [lsort -integer -index 0 [dict get $row_spans $y]]
}

# Free width on one side of a span (step -1 to the left, 1 to the right) within ECO_ROOM
proc routed_room_side {spans index step} {
  set reach [dbu $::env(ECO_ROOM)]
  set edge [lindex $spans $index [expr {$step > 0 ? 1 : 0}]]
  set room 0
  for {set i [expr {$index + $step}]} {$i >= 0 && $i < [llength $spans]} {incr i $step} {
    lassign [lindex $spans $i] x1 x2 - free movable
    set previous [lindex $spans [expr {$i - $step}]]
    set touching [expr {$step > 0 ? $x1 == [lindex $previous 1] : $x2 == [lindex $previous 0]}]
    if {!$touching || !$movable || abs(($step > 0 ? $x2 : $x1) - $edge) > $reach} {
      break
    }
    if {$free} {
      incr room [expr {$x2 - $x1}]
    }
  }
  return $room
}

# The widths that a cell would take from the left and from the right with another master, or
# "" where its row has no room
proc routed_fit {name master_name} {
  set box [[$::block findInst $name] getBBox]
  set need [expr {[[[ord::get_db] findMaster $master_name] getWidth] - ([$box xMax] - [$box xMin])}]
  if {$need <= 0} {
    return {0 0}
  }
  set spans [dict get $::row_spans [$box yMin]]
  set index [lsearch -exact -index 2 $spans $name]
  set right [expr {min($need, [routed_room_side $spans $index 1])}]
  set left [expr {$need - $right}]
  if {$left > [routed_room_side $spans $index -1]} {
    return ""
  }
  return [list $left $right]
}

# Give a resized cell its room: free spans shrink, the cells between slide, the cell takes its
# new place
proc routed_take {name left right} {
  set inst [$::block findInst $name]
  set box [$inst getBBox]
  set y [$box yMin]
  set spans [dict get $::row_spans $y]
  set index [lsearch -exact -index 2 $spans $name]
  foreach {step remaining} [list 1 $right -1 $left] {
    for {set i [expr {$index + $step}]} {$remaining > 0} {incr i $step} {
      lassign [lindex $spans $i] x1 x2 span_name free movable
      if {$free} {
        set width [expr {$x2 - $x1}]
        set used [expr {min($width, $remaining)}]
        # A span used up keeps zero width, so that the indices stay
        if {$step > 0} {
          lset spans $i [list [expr {$x1 + $used}] $x2 $span_name 1 1]
        } else {
          lset spans $i [list $x1 [expr {$x2 - $used}] $span_name 1 1]
        }
        set remaining [expr {$remaining - $used}]
        if {$remaining == 0} {
          break
        }
      } else {
        set shift [expr {$step * $remaining}]
        set other [$::block findInst $span_name]
        lassign [$other getLocation] ox oy
        $other setLocation [expr {$ox + $shift}] $oy
        lset spans $i [list [expr {$x1 + $shift}] [expr {$x2 + $shift}] $span_name 0 1]
      }
    }
  }
  lassign [$inst getLocation] x y_place
  $inst setLocation [expr {$x - $left}] $y_place
  set box [$inst getBBox]
  lset spans $index [list [$box xMin] [$box xMax] $name 0 1]
  dict set ::row_spans $y [lmap span $spans {if {[lindex $span 0] < [lindex $span 1]} {set span} else {continue}}]
}

# The round swaps no clock cell. In a trial on the drive round's database, the timing right after
# eco_skew.tcl's five swaps of clock gates' drivers read -9.266 ns at slow (TNS -1,553.6 ns)
# against -0.801 ns before them, as the finishing rounds' own summaries had after theirs
# (runs/spike_router/route_finish.rst): after a clock cell changes, the session's timing is not
# that of the layout, and every trial judged on it after that would be wrong.

# The endpoints that the round works on: those under the margin at slow, and those within 0.2 ns
# above it, so that a trial that takes slack from a near endpoint counts against itself
set endpoints {}
set failing {}
foreach path [find_timing_paths -path_delay max -slack_max [expr {$margin + 0.2}] \
    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
  set pin [get_property $path endpoint]
  if {[lsearch -exact $endpoints [get_full_name $pin]] < 0} {
    lappend endpoints [get_full_name $pin]
    if {[get_property $path slack] < $margin} {
      lappend failing [get_full_name $pin]
    }
  }
}
set endpoint_pins [get_pins $endpoints]
puts [format "eco: %d endpoints under %.2f ns at slow, %d more within 0.2 ns above it" \
  [llength $failing] $margin [expr {[llength $endpoints] - [llength $failing]}]]

set hold_floor $::env(ECO_HOLD_FLOOR)
set changes 0
for {set pass 1} {$pass <= $::env(ECO_PASSES)} {incr pass} {
  set pass_changes 0
  foreach endpoint $failing {
    set pin [get_pins $endpoint]
    if {[get_property $pin slack_max] >= $margin} {
      continue
    }
    # The path's cells, slowest stage first; a path object ends with the first change
    set stages {}
    set path [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1 -endpoint_path_count 1] 0]
    set previous ""
    foreach point [get_property $path points] {
      set point_pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {[get_property $point_pin direction] eq "output" && $previous ne ""} {
        lappend stages [list [expr {$arrival - $previous}] [get_full_name [get_cells -of_objects $point_pin]]]
      }
      set previous $arrival
    }
    foreach stage [lsort -real -decreasing -index 0 $stages] {
      set name [lindex $stage 1]
      set cell [get_cells $name]
      if {[routed_fixed $cell]} {
        continue
      }
      set master [get_property $cell ref_name]
      set candidates [routed_candidates $master]
      if {[llength $candidates] == 0} {
        continue
      }
      set worst [sta::worst_slack_scene $::slow max]
      set shortfall [routed_shortfall $endpoint_pins]
      set hold [routed_hold]
      set trials {}
      set rooms [lmap candidate $candidates {routed_fit $name $candidate}]
      foreach candidate $candidates room $rooms {
        if {$room eq ""} {
          continue
        }
        replace_cell $name $candidate
        set trial_shortfall [routed_shortfall $endpoint_pins]
        set trial_worst [sta::worst_slack_scene $::slow max]
        set hold_kept 1
        foreach before $hold after [routed_hold] {
          if {$after < min($before, $hold_floor)} {
            set hold_kept 0
          }
        }
        if {[string match sg13g2_dlygate* $master] &&
            [get_property [get_pins -of_objects $cell -filter "direction == output"] slack_min] < $::env(ECO_UNHOLD_MARGIN)} {
          set hold_kept 0
        }
        if {$hold_kept && $trial_worst >= $worst - 1e-12} {
          lappend trials [list $candidate [expr {$trial_shortfall - $shortfall}] $trial_shortfall $room]
        }
      }
      # The least change that gives four fifths of the best gain, if that gain is 5 ps or more
      set gain [tcl::mathfunc::max 0.0 {*}[lmap trial $trials {lindex $trial 1}]]
      set best ""
      foreach trial $trials {
        if {$gain >= 0.005 && [lindex $trial 1] >= 0.8 * $gain} {
          lassign $trial best - best_shortfall best_room
          break
        }
      }
      # The trials leave the cell on the last candidate; the drive misses are counted on the old
      # master and then on the chosen one
      replace_cell $name $master
      if {$best eq ""} {
        continue
      }
      set misses_before [routed_drive_misses]
      replace_cell $name $best
      if {[routed_drive_misses] > $misses_before} {
        replace_cell $name $master
        continue
      }
      routed_take $name {*}$best_room
      puts [format "eco: pass %d, %s from %s to %s on the path to %s: margin shortfall %.3f to %.3f ns, room %.2f um left and %.2f um right" \
        $pass $name $master $best $endpoint $shortfall $best_shortfall {*}[lmap width $best_room {microns $width}]]
      incr pass_changes
    }
  }
  slack_summary eco "pass $pass, $pass_changes cells changed on the extracted wires"
  incr changes $pass_changes
  if {$pass_changes == 0} {
    break
  }
}

# Legalize the changed cells and route their nets again
# As in eco.tcl, a global route with the access points comes first, so that the incremental
# route that follows the changes gives the detailed router guides for the nets that it strips.
set changed {}
foreach inst [$block getInsts] {
  if {[dict get $masters_before [$inst getName]] ne [[$inst getMaster] getName]} {
    lappend changed [$inst getName]
  }
}
puts "eco: [llength $changed] cells changed"
if {[llength $changed] == 0} {
  foreach {corner factor} $::env(RC_FACTORS) {
    file copy -force $::env(ECO_SPEF)$corner.spef $reports/${eco_name}_$corner.spef
  }
  write_db $::env(STAGE_OUTPUT)
  puts "eco: nothing changed, wrote $::env(STAGE_OUTPUT) unchanged"
  exit
}
remove_fillers
source $::env(FASTROUTE_TCL)
pin_access
global_route -congestion_iterations $::env(ROUTE_ITERATIONS) -allow_congestion \
  -congestion_report_file $reports/${eco_name}_congestion.rpt
global_route -start_incremental

# Legalize the changed cells from the places that their rows' room gave them; a cell that the
# legalizer moves more than ECO_MAX_MOVE from there goes back to its old master and that place,
# and the others are legalized again. On the top's first routed round a trial without the rows'
# room moved one resized cell 94.5 um, where the rows round it were full.
set room_places [dict create]
foreach name $changed {
  dict set room_places $name [[$block findInst $name] getLocation]
}
proc routed_shift {name} {
  set inst [$::block findInst $name]
  lassign [dict get $::room_places $name] x y
  lassign [$inst getLocation] new_x new_y
  return [expr {(abs($new_x - $x) + abs($new_y - $y)) / double($::dbu)}]
}
while 1 {
  legalize_changed $changed
  set far {}
  foreach name $changed {
    if {[routed_shift $name] > $::env(ECO_MAX_MOVE)} {
      lappend far $name
    }
  }
  if {[llength $far] == 0} {
    break
  }
  foreach name $far {
    puts [format "eco: %s would move %.2f um as %s, back to %s" $name [routed_shift $name] \
      [[[$block findInst $name] getMaster] getName] [dict get $masters_before $name]]
    replace_cell $name [dict get $masters_before $name]
  }
  foreach name $changed {
    [$block findInst $name] setLocation {*}[dict get $room_places $name]
  }
  set changed [lmap name $changed {if {$name in $far} {continue} else {set name}}]
}
slack_summary eco "[llength $changed] cells changed and legalized, on the extracted wires"
if {[catch {global_route -end_incremental -allow_congestion \
  -congestion_report_file $reports/${eco_name}_congestion_repaired.rpt} message]} {
  puts "eco: incremental route ended with $message"
}

# Strip the wires of every net on a changed or moved cell
set touched [dict create]
set moved 0
set farthest 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set was [dict get $places_before $name]
  set shift [expr {(abs([lindex $was 0] - [lindex [$inst getLocation] 0]) + abs([lindex $was 1] - [lindex [$inst getLocation] 1])) / double($dbu)}]
  if {$shift > 0 || [lsearch -exact -sorted [lsort $changed] $name] >= 0} {
    if {$shift > 0} {
      incr moved
      set farthest [expr {max($farthest, $shift)}]
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts [format "eco: %d cells moved, at most %.2f um; %d nets to route again" $moved $farthest [dict size $touched]]

set route_args [list -output_drc $reports/${eco_name}_drc.rpt -verbose 1]
set antenna_report $reports/${eco_name}_antennas.rpt
set spef_prefix $reports/${eco_name}_
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
detailed_route {*}$route_args
source $partition_flow/antennas.tcl

# Write the database, then time it on freshly extracted wires
write_db $::env(STAGE_OUTPUT).partial
source $partition_flow/extract.tcl
slack_summary eco "routed again and extracted"
file rename -force $::env(STAGE_OUTPUT).partial $::env(STAGE_OUTPUT)
puts "eco: wrote $::env(STAGE_OUTPUT)"
