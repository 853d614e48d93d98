# Useful skew at the top's clock gates (ECO_SKEW_CELLS set for a finishing round)
# Sourced by eco.tcl ahead of eco_finish.tcl, inside the incremental global route.
#
# The registers behind one clock gate share its clock, so a gate whose registers miss setup as
# captures while their own paths and their hold leave room is clocked later, and one whose
# registers miss setup as launches while their captures leave room is clocked earlier. On the
# top of 800e7b8, after its finishing round, the local merge's slot 3 took its arrival registers'
# edge at 4.77 ns and its store registers' at 4.05 ns, against a mean of 4.44 ns at slow; the
# arrival-to-store paths missed by 0.285 ns while the store registers' own paths kept 0.307 ns
# and their hold 0.265 ns. The store gate's clock came through the tree's balancing buffer
# gate_balance_4_17775_0 (sg13g2_buf_4), whose delay had fallen from 0.591 to 0.449 ns when that
# round's reroute lightened the leaf net in front of it.
#
# Only a gate's own clock driver is changed, and only when that driver clocks the gate alone
# (the tree's balancing buffers): it takes, of ECO_SKEW_CELLS, the cell that gives the best of the
# registers' worst capture and launch setup slack, timed after the swap, while their hold and the
# gate's own checks keep ECO_UNHOLD_MARGIN. Swapping a cell keeps every net, so the incremental
# global route keeps its routes.

# The registers that a clock net reaches through buffers, as database instances
proc skew_sinks {net} {
  set sinks {}
  if {$net eq "NULL"} {
    return $sinks
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      set sinks [concat $sinks [skew_sinks [[$inst findITerm X] getNet]]]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks $inst
    }
  }
  return $sinks
}

# Worst capture setup, launch setup and capture hold slack of a set of registers
proc skew_slacks {registers} {
  set capture 1e9
  set launch 1e9
  set hold 1e9
  foreach inst $registers {
    set name [$inst getName]
    foreach iterm [$inst getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      if {$pin_name ni {D Q}} {
        continue
      }
      set pin [get_pins $name/$pin_name]
      if {$pin_name eq "Q"} {
        set launch [expr {min($launch, [get_property $pin slack_max])}]
      } else {
        set capture [expr {min($capture, [get_property $pin slack_max])}]
        set hold [expr {min($hold, [get_property $pin slack_min])}]
      }
    }
  }
  return [list $capture $launch $hold]
}

# The gate's own checks: its enable's setup and hold
proc skew_gate_slacks {gate} {
  set pin [get_pins [$gate getName]/GATE]
  return [list [get_property $pin slack_max] [get_property $pin slack_min]]
}

set skewed 0
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne $::env(ECO_SKEW_GATE)} {
    continue
  }
  set driver_iterm [[[$gate findITerm CLK] getNet] getFirstOutput]
  if {$driver_iterm eq "NULL"} {
    continue
  }
  set driver [$driver_iterm getInst]
  set original [[$driver getMaster] getName]
  if {$original ni $::env(ECO_SKEW_CELLS) || [llength [[$driver_iterm getNet] getITerms]] != 2} {
    continue
  }
  set registers [skew_sinks [[$gate findITerm GCLK] getNet]]
  if {[llength $registers] == 0} {
    continue
  }
  lassign [skew_slacks $registers] capture launch hold
  if {min($capture, $launch) >= $::env(ECO_SETUP_MARGIN)} {
    continue
  }
  lassign [skew_gate_slacks $gate] gate_setup gate_hold
  set best $original
  set best_score [expr {min($capture, $launch)}]
  set best_figures [list $capture $launch $hold]
  foreach cell $::env(ECO_SKEW_CELLS) {
    if {$cell eq $original} {
      continue
    }
    replace_cell [$driver getName] $cell
    lassign [skew_slacks $registers] trial_capture trial_launch trial_hold
    lassign [skew_gate_slacks $gate] trial_gate_setup trial_gate_hold
    set score [expr {min($trial_capture, $trial_launch)}]
    if {$trial_hold >= min($hold, $::env(ECO_UNHOLD_MARGIN)) && $trial_gate_hold >= min($gate_hold, $::env(ECO_UNHOLD_MARGIN))
        && $trial_gate_setup >= min($gate_setup, $::env(ECO_SETUP_MARGIN)) && $score > $best_score} {
      set best $cell
      set best_score $score
      set best_figures [list $trial_capture $trial_launch $trial_hold]
    }
  }
  replace_cell [$driver getName] $best
  if {$best ne $original} {
    incr skewed
  }
  puts [format "eco: %s (%d registers) clocked through %s, %s to %s: capture %.3f to %.3f ns, launch %.3f to %.3f ns, hold %.3f to %.3f ns" \
    [$gate getName] [llength $registers] [$driver getName] $original $best $capture [lindex $best_figures 0] \
    $launch [lindex $best_figures 1] $hold [lindex $best_figures 2]]
}
slack_summary eco "$skewed clock gates' drivers swapped, changed nets estimated"
