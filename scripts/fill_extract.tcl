# Parasitics with metal fill

read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set out $::env(FILL_OUT)
file mkdir $out
puts "check fill timing: read $::env(STAGE_INPUT)"

# Extract the routed wires alone, with the flow's rules and corner factors
# extract.tcl reads a corner's SPEF into the session when CORNERS names it, and this session
# times nothing.
set factors {}
foreach {corner factor} $::env(RC_FACTORS) {
  if {[lsearch $::env(FILL_CORNERS) $corner] >= 0} {
    lappend factors $corner $factor
  }
}
set ::env(RC_FACTORS) $factors
set ::env(CORNERS) {}
set spef_prefix $out/nofill_
source $::env(EXTRACT_TCL)

# Add the fill as wires of a ground net
# OpenRCX reads no dbFill object: a partition with 176,437 of them gave the same SPEF as without.
# It does read a special net's wires, and takes them as ground, so floating fill counts here at
# its full coupling, an upper bound.
if {[$block findNet metal_fill] ne "NULL"} {
  error "the database already has a net metal_fill"
}
set net [odb::dbNet_create $block metal_fill]
$net setSpecial
$net setSigType GROUND
set wire [odb::dbSWire_create $net ROUTED]
set handle [open $::env(FILL_SHAPES)]
set count 0
while {[gets $handle line] >= 0} {
  if {![regexp {^(\S+) (-?\d+) (-?\d+) (-?\d+) (-?\d+)$} $line -> name x1 y1 x2 y2]} {
    error "$::env(FILL_SHAPES) line [expr {$count + 1}] unparsed: $line"
  }
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    error "$::env(FILL_SHAPES) names layer $name, which the technology lacks"
  }
  odb::dbSBox_create $wire $layer $x1 $y1 $x2 $y2 FILLWIRE
  incr count
}
close $handle
if {$count == 0} {
  error "$::env(FILL_SHAPES) holds no fill"
}
puts "check fill timing: added $count fill boxes as wires of metal_fill"

# Extract again with the fill
set spef_prefix $out/fill_
source $::env(EXTRACT_TCL)
puts "check fill timing: wrote the SPEF with and without fill in $out"
