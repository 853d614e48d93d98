# Pin check of an abstract
# Every port of the block must be a pin of the abstract, and each supply pin must have a shape on
# the layer from which the level above joins it.
proc check_abstract_pins {text block supply_layer} {
  set missing {}
  foreach bterm [$block getBTerms] {
    if {[string first "\n  PIN [$bterm getName]\n" $text] < 0} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing] > 0} {
    error "views: the abstract lacks pins [lrange $missing 0 9]"
  }
  foreach supply {VDD VSS} {
    set first [string first "\n  PIN $supply\n" $text]
    set last [string first "\n  END $supply\n" $text $first]
    if {$first < 0 || [string first "LAYER $supply_layer ;" [string range $text $first $last]] < 0} {
      error "views: the abstract has no $supply_layer shape for $supply"
    }
  }
}
