# Top-level routed timing repair

# The top's routes in the bus band run side by side for hundreds of microns, so extraction finds
# much more coupling than the estimates of global routing: repair there read -0.98 ns (TNS -1 ns)
# and the extracted route -1.12 ns (TNS -534 ns, 1,197 endpoints), mostly the local merge's slot
# compares driving long wires from single-strength cells. The partition's stage, which upsizes
# one cell at a time for each endpoint, is too slow for that many endpoints, so this stage runs
# the resizer on the extracted wires instead, then legalizes and routes again only what it changed.
# Each round is a stage of its own that starts from the wires that the last round extracted, so that
# the last repair has seen the wires that it left. In the first pass a single round left 135 slew
# and 65 capacitance misses on nets that it had rerouted by estimate.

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

# Estimate the nets that a change touches with the top's own wire table
# A round of drive, setup and hold repair on the platform's table left 30 slew or capacitance
# misses once routed, and 13 on this table. Setup was no better on either (-0.834 and -0.830 ns
# routed, against -0.228 and -0.230 ns estimated), so the round runs for hold only.
set_top_wire_rc

# Time the routed database on the wires that the last stage extracted
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)$corner.spef
}
slack_summary eco "extracted"

# Record every cell's master and every net's pins, to find what a round changes
# A net's pins are keyed by instance and pin name, and a port by its own name.
proc net_signature {net} {
  set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  set ports [lmap bterm [$net getBTerms] {$bterm getName}]
  return [list [lsort $pins] [lsort $ports]]
}

# Count the nets whose driver has more sinks than Liberty's fanout limit
# The timer's own fanout count crashes on the top (CheckFanouts, signal 11, from placement on).
proc fanout_misses {} {
  set count 0
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    if {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]] > $::env(MAX_FANOUT)} {
      incr count
    }
  }
  return $count
}

# Count the misses that a round repairs
proc eco_misses {} {
  set drive [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [fanout_misses]}]
  set timing [llength [slack_misses]]
  puts "eco: $drive slew, capacitance or fanout misses, $timing endpoints miss setup or hold"
  return [expr {$drive + $timing}]
}

# Stop here when the extracted wires leave nothing to repair
if {[eco_misses] == 0} {
  foreach {corner factor} $::env(RC_FACTORS) {
    file copy -force $::env(ECO_SPEF)$corner.spef $reports/${eco_name}_$corner.spef
  }
  write_db $::env(STAGE_OUTPUT)
  puts "eco: nothing to repair, wrote $::env(STAGE_OUTPUT) unchanged"
  exit
}

# Route globally once more, as the routing stage did, so that only changed nets route again
# A full global route after the repair, without the access points, overflowed after 50 rounds.
source $::env(FASTROUTE_TCL)
pin_access
global_route -congestion_iterations $::env(ROUTE_ITERATIONS) -allow_congestion \
  -congestion_report_file $reports/$::env(ECO_NAME)_congestion.rpt

set route_args [list -output_drc $reports/${eco_name}_drc.rpt -verbose 1]
set antenna_report $reports/${eco_name}_antennas.rpt
set spef_prefix $reports/${eco_name}_

# Record the cells and nets before the repair
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_signature $net]
  }
}

# Find the cells that the repair added or resized
proc changed_cells {} {
  set changed {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::masters_before $name] || [dict get $::masters_before $name] ne [[$inst getMaster] getName]} {
      lappend changed $name
    }
  }
  return [lsort $changed]
}

# Legalize only the changed cells, holding every other cell in place, and end the session
# The incremental route that ends a session can leave congestion (GRT-0116) that its few rounds
# do not clear. The session then ends congested and the detailed router clears it.
proc end_session {} {
  legalize_changed [changed_cells]
  if {[catch {global_route -end_incremental -allow_congestion \
    -congestion_report_file $::reports/${::eco_name}_congestion_repaired.rpt} message]} {
    puts "eco: incremental route ended with $message"
  }
}

# Record where every cell stands
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

# Repair drive on the extracted wires
# Nets that a change touches are estimated from their placement until they are routed again.
# Drive and timing repair run in sessions of their own, because both in one session stopped
# on a wrapped edge usage in the router (GRT-0228) at global route. A hold-only round
# (ECO_REPAIR = hold) leaves drive and setup alone: on the spine stage's first route, a round
# that repaired all three read -0.230 ns on its estimate and -0.830 ns once its 832 nets were
# routed and extracted, against -0.523 ns before it.
remove_fillers

if {$::env(ECO_REPAIR) eq "all"} {
  global_route -start_incremental
  repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN) -max_wire_length $::env(REPEATER_SPACING)
  end_session
}

# Repair setup with a margin, then hold
# A sizing round (ECO_REPAIR = size) only resizes cells and swaps commutative pins: it adds no
# buffer and moves no cell on purpose, so that the nets that it touches keep nearly the wires
# that were extracted, and its estimate holds once they are routed again.
global_route -start_incremental

# Buffer beside the pin each partition output whose paths miss setup
# A partition's scan outputs come from a weak cell inside and drive the whole hop wire up to
# the first repeater that global route's repair placed. On the spine stage's second route,
# u_link1/scan_out[6] drove 0.097 pF there and took 3.418 ns at slow, against 2.73 ns at 1 fF
# in the view, and the hops were the worst paths (-0.446 ns). A buffer at the pin takes that
# load off the partition; sizing cannot, since the driver is inside the view.
if {[info exists ::env(ECO_PIN_BUFFER_CELL)] && $::env(ECO_PIN_BUFFER_CELL) ne ""} {
  set pin_buffers 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set slack [get_property $pin slack_max]
      if {$slack >= 0} {
        continue
      }
      set box [$iterm getBBox]
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      insert_buffer -buffer_cell $::env(ECO_PIN_BUFFER_CELL) -net [get_nets [$net getName]] -location [list $x $y] \
        -buffer_name pin_buffer_$pin_buffers -net_name pin_buffer_${pin_buffers}_net
      puts [format "eco: buffered %s at its pin (%.1f, %.1f), slack %.3f ns" [get_full_name $pin] $x $y $slack]
      incr pin_buffers
    }
  }
  slack_summary eco "$pin_buffers partition outputs buffered at their pins, changed nets estimated"
}

if {$::env(ECO_REPAIR) eq "all"} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_last_gasp
} elseif {$::env(ECO_REPAIR) eq "size"} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -sequence "sizeup,swap" \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_last_gasp
  slack_summary eco "resized, changed nets estimated"
} elseif {$::env(ECO_REPAIR) eq "drive"} {
  # Step up each clock buffer that drives a register clock pin over the limit at typical
  # The clocks check holds register clock pins to 150 ps at typical. The tree left one register
  # on a branch net of 0.305 pF behind a sg13g2_buf_8 (161 ps), which no resizer round touches.
  # Each driver takes the next size of the tree's own cells, not the largest, so the tree keeps
  # the sizes that its stage chose by level.
  set typical [list [sta::find_scene typ]]
  set upsized 0
  for {set pass 1} {$pass <= 3} {incr pass} {
    set stepped {}
    foreach pin [get_pins [all_registers -clock_pins]] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell ref_name] in [list $memory_master link_partition]} {
        continue
      }
      set vertex [lindex [$pin vertices] 0]
      set slew [tcl::mathfunc::max {*}[lmap edge {rise fall} {$vertex slew_scenes_string $edge $typical max 0 4}]]
      if {$slew <= $::env(ECO_CLOCK_PIN_SLEW)} {
        continue
      }
      set driver [[[sta::sta_to_db_net [get_nets -of_objects $pin]] getFirstOutput] getInst]
      set index [lsearch -exact $::env(ECO_CLOCK_SIZES) [[$driver getMaster] getName]]
      if {$index < 0 || $index == [llength $::env(ECO_CLOCK_SIZES)] - 1 || [$driver getName] in $stepped} {
        continue
      }
      set size [lindex $::env(ECO_CLOCK_SIZES) [expr {$index + 1}]]
      puts [format "eco: %s at %.3f ns at typical, %s from %s to %s" [get_full_name $pin] $slew \
        [$driver getName] [[$driver getMaster] getName] $size]
      replace_cell [$driver getName] $size
      lappend stepped [$driver getName]
      incr upsized
    }
    if {[llength $stepped] == 0} {
      break
    }
  }

  # Buffer beside its driver each net whose slew passes the constraints' limit
  # Two nets of the final layout on the spine stage's second route passed 0.75 ns by 5 ps,
  # both driven by sg13g2_xor2_1, which has no larger size. A partition output pin counts as a
  # driver too, and its buffer goes beside the pin: on the layout with the tree balanced to the
  # partitions' mean register, signoff found a partition output's wire at 0.7605 ns.
  set buffered 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    if {$worst > $::env(ECO_MAX_SLEW)} {
      set name [[$driver getInst] getName]
      if {[[[$driver getInst] getMaster] isBlock]} {
        set pin_box [$driver getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      } else {
        lassign [[$driver getInst] getLocation] x y
      }
      insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -net [get_nets [$net getName]] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name slew_buffer_$buffered -net_name slew_buffer_${buffered}_net
      puts [format "eco: %s reaches %.3f ns, buffered beside %s" [$net getName] $worst $name]
      incr buffered
    }
  }
  slack_summary eco "$upsized clock buffers upsized, $buffered nets buffered, changed nets estimated"
} elseif {$::env(ECO_REPAIR) eq "finish"} {
  # Useful skew at the clock gates where the round is given cells for it, then clock pin and
  # slew buffers, faster hold cells on failing paths, and resizing
  if {[info exists ::env(ECO_SKEW_CELLS)]} {
    source [file join [file dirname [info script]] eco_skew.tcl]
  }
  source [file join [file dirname [info script]] eco_finish.tcl]
} elseif {$::env(ECO_REPAIR) ne "hold"} {
  error "eco: ECO_REPAIR is all, size, drive, finish or hold, not $::env(ECO_REPAIR)"
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN)
slack_summary eco "repaired, changed nets estimated"

# Size cells down where the extracted slack allows
if {$::env(ECO_SIZE_DOWN)} {
  source $::env(FLOW_COMMON)/size_down.tcl
  size_down_cells $::env(ECO_SIZE_DOWN_MARGIN) $::env(ECO_SIZE_DOWN_SLEW) {pin_buffer_* *_clock_pin}
  slack_summary eco "sized down, changed nets estimated"
}
end_session
puts "eco: [llength [changed_cells]] cells added or resized"

# Strip the wires of every net whose pins changed, and of every net on a cell that moved
set touched [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_signature $net]} {
    dict set touched $name $net
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] ne [$inst getLocation]} {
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
puts "eco: [dict size $touched] nets to route again"

# Route the stripped nets, repair their antennas and fill the rows again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
detailed_route {*}$route_args
source $partition_flow/antennas.tcl

# Write the database, then time it on freshly extracted wires
# Extraction drops the router's patches from the session, so the database is written first.
write_db $::env(STAGE_OUTPUT).partial
source $partition_flow/extract.tcl
slack_summary eco "routed again and extracted"
eco_misses

file rename -force $::env(STAGE_OUTPUT).partial $::env(STAGE_OUTPUT)
puts "eco: wrote $::env(STAGE_OUTPUT)"
