# Stage session

# Read the corners named in the flow settings
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}

# Read the design, from a netlist or from the previous stage's database
if {[file extension $stage_input] eq ".v"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_verilog $stage_input
  link_design $::env(DESIGN_NAME)
} else {
  read_db $stage_input
}
puts "stage: read $stage_input"

# Read the constraints and the wire model, keeping their messages for the checks
if {[info exists ::env(SCAN_FREE)] && $::env(SCAN_FREE)} {
  set scan_free 1
}
utl::teeStringBegin
read_sdc $::env(FLOW_SDC)
set sdc_messages [utl::teeStringEnd]
source $::env(PLATFORM_DIR)/setRC.tcl

# Take the clock wires' placement estimate from a routed layout's extraction, where the level has one
if {[info exists ::env(CLOCK_WIRE_RC)]} {
  set_wire_rc -clock -resistance [lindex $::env(CLOCK_WIRE_RC) 0] -capacitance [lindex $::env(CLOCK_WIRE_RC) 1]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
