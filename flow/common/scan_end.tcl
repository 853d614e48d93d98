# Scan chain ends

# End a chain on a flop that a reset clears, and never on a synchronizer's first stage
# A lockup latch or a port then passes a known value after a reset. The qualifying flop nearest
# the end moves to the end.
proc has_reset {inst} {
  set net [[$inst findITerm RESET_B] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

proc chain_end {order first_stage_pattern} {
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    set inst [lindex $order $index]
    if {![string match $first_stage_pattern [$inst getName]] && [has_reset $inst]} {
      break
    }
  }
  if {$index < 0} {
    error "scan: no flop with a reset can end the chain"
  }
  if {$index != $last} {
    set moved [lindex $order $index]
    set order [lreplace $order $index $index]
    lappend order $moved
  }
  return $order
}
