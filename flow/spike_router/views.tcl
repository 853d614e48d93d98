# Hand-off views of the routed block: timing view of one corner, and the abstract with the slow one

# Read the constraints without driving cells, and one corner a session, so that each view keeps
# its own clock to output
set stage views
set timing_view 1
set clock_tree_built 1
set stage_input $::env(STAGE_INPUT)
source $::env(FLOW_COMMON)/open.tcl
set corner $::env(CORNERS)
set name $::env(DESIGN_NAME)
read_spef [file dirname $stage_input]/final_$corner.spef

write_timing_model -scene $corner -library_name ${name}_$corner -cell_name $name $::env(STAGE_OUTPUT)
puts "views: wrote $::env(STAGE_OUTPUT)"

if {$corner eq "slow"} {
  # The block's supply pins are its TopMetal2 straps, and every layer below is obstructed
  set lef [file dirname $::env(STAGE_OUTPUT)]/$name.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set handle [open $lef]
  set text [read $handle]
  close $handle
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
    if {$first < 0 || [string first "LAYER TopMetal2 ;" [string range $text $first $last]] < 0} {
      error "views: the abstract has no TopMetal2 shape for $supply"
    }
  }
  puts "views: wrote $lef, [llength [$block getBTerms]] pins"
}
