# Bank clock lead

# The banks' input hold (up to 1.07 ns for A_DIN in the slow view) is met only by the early branch,
# which cannot be made earlier, so the flops that drive and capture the banks must keep their clock
# arrival this far after the banks' at each corner. Late arrivals come from the slow corner and
# early ones from the fast corner, as in the tree report.
proc bank_lead_check {handle} {
  set banks [get_cells -hierarchical -filter "ref_name == $::env(BANK_MASTER)"]
  set bank_clocks [get_pins -of_objects $banks -filter "name == A_CLK"]
  set bank_inputs [get_pins -of_objects $banks -filter "direction == input && name != A_CLK"]
  set bank_outputs [get_pins -of_objects $banks -filter "direction == output"]

  # Collect the flops on either side of the banks
  set drivers [get_fanin -to $bank_inputs -startpoints_only -only_cells -flat]
  set captures [get_fanout -from $bank_outputs -endpoints_only -only_cells -flat]
  set registers [dict create]
  foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
  }
  set flops [lmap cell [concat $drivers $captures] {
    if {![dict exists $registers [get_full_name $cell]] || [[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      continue
    }
    set cell
  }]
  set flop_clocks [get_pins -of_objects $flops -filter "is_clock"]
  if {[llength $bank_clocks] == 0 || [llength $flop_clocks] == 0} {
    utl::error FLW 140 "clock: no bank clock pins or no flops around the banks"
  }

  set misses 0
  foreach {corner property floor} [list slow arrival_max_rise $::env(BANK_LEAD_SLOW) \
                                         fast arrival_min_rise $::env(BANK_LEAD_FAST)] {
    set bank_arrival [tcl::mathfunc::max {*}[lmap pin $bank_clocks {get_property $pin $property}]]
    set earliest ""
    set earliest_pin ""
    foreach pin $flop_clocks {
      set arrival [get_property $pin $property]
      if {$earliest eq "" || $arrival < $earliest} {
        set earliest $arrival
        set earliest_pin [get_full_name $pin]
      }
    }
    set lead [expr {$earliest - $bank_arrival}]
    set verdict [expr {$lead >= $floor ? "pass" : "FAIL"}]
    tree_line $handle [format "%s: bank lead %.3f ns against %.2f ns, %s: %d flops around the banks, earliest %s at %.3f ns, banks at %.3f ns" \
      $corner $lead $floor $verdict [llength $flop_clocks] $earliest_pin $earliest $bank_arrival]
    if {$verdict ne "pass"} {
      incr misses
    }
  }
  return $misses
}
