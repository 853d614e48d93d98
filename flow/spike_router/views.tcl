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

# Declare the supplies as power and ground pins
# The timing model writes VDD and VSS as plain inputs, which a reader would take for two more
# signal pins of the block.
set handle [open $::env(STAGE_OUTPUT)]
set text [read $handle]
close $handle
regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage
set supplies [dict create VDD [list primary_power VDD] VSS [list primary_ground VSS]]
dict for {supply kind} $supplies {
  lassign $kind type rail
  set pattern "pin(\"$supply\") {\n      direction : input;\n      capacitance : 0.0000;\n    }"
  set replacement "pg_pin(\"$supply\") {\n      voltage_name : \"$rail\";\n      pg_type : $type;\n    }"
  if {[string first $pattern $text] < 0} {
    error "views: no plain input pin $supply in the timing model"
  }
  set text [string map [list $pattern $replacement] $text]
}
set header "  nom_voltage"
set first [string first $header $text]
set text "[string range $text 0 [expr {$first - 1}]]  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n[string range $text $first end]"
set handle [open $::env(STAGE_OUTPUT) w]
puts -nonewline $handle $text
close $handle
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
