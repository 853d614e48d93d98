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

# A partition's abstract without its obstruction on the supply pins' layer, for the caller to check
# and write
# The partition holds nothing on that layer but its supply pins, which the top joins from the
# layer above.
proc partition_abstract {lef supply_layer} {
  write_abstract_lef -bloat_occupied_layers $lef.partial
  set handle [open $lef.partial]
  set text [read $handle]
  close $handle
  set obstructions [string first "\n  OBS\n" $text]
  set tail [string range $text $obstructions end]
  regsub "\\n +LAYER $supply_layer ;\\n( +RECT \[^\\n\]*\\n)+" $tail "\n" tail
  file delete $lef.partial
  return [string range $text 0 [expr {$obstructions - 1}]]$tail
}
