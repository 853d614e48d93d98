# Metal-only change on a released database

read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set touched {}
set spares {}

# Look up a cell or net of the released database, or stop
proc eco_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 120 "eco: no cell $name in the released database"
  }
  return $inst
}

proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 121 "eco: no net $name in the released database"
  }
  return $net
}

proc eco_pin {inst_name pin} {
  set iterm [[eco_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 122 "eco: cell $inst_name has no pin $pin"
  }
  return $iterm
}

# Check that a pin is on the net that the patch was written for
proc eco_expect {inst_name pin net_name} {
  set net [[eco_pin $inst_name $pin] getNet]
  set found [expr {$net eq "NULL" ? "no net" : [$net getName]}]
  if {$found ne $net_name} {
    utl::error FLW 123 "eco: $inst_name/$pin is on $found, not $net_name"
  }
}

# Take a spare cell: it must be an unused dont_touch spare, and it loses dont_touch
proc eco_spare {name} {
  set inst [eco_inst $name]
  if {![string match spare_* $name] || ![$inst isDoNotTouch]} {
    utl::error FLW 124 "eco: $name is not a dont_touch spare"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      utl::error FLW 125 "eco: spare $name already drives [$net getName]"
    }
  }
  $inst setDoNotTouch 0
  lappend ::spares $name
  puts "eco: spare $name ([[$inst getMaster] getName]) taken"
}

# Make a new net of the patch
proc eco_new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    utl::error FLW 126 "eco: net $name exists already"
  }
  odb::dbNet_create $::block $name
  lappend ::touched $name
  puts "eco: new net $name"
}

# Move a pin onto a net; both nets are routed again
proc eco_connect {inst_name pin net_name} {
  set iterm [eco_pin $inst_name $pin]
  set net [eco_net $net_name]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::touched [$old getName]
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  $iterm connect $net
  lappend ::touched $net_name
  puts "eco: $inst_name/$pin [expr {$old eq "NULL" ? "(open)" : [$old getName]}] -> $net_name"
}

# Apply the level's patch
source $::env(ECO_SCRIPT)

# Remove the wires of every net whose pins changed
# A tie net of a spare group is dont_touch; it is opened only while its wire is removed.
set touched [lsort -unique $touched]
foreach name $touched {
  set net [eco_net $name]
  if {[$net isSpecial]} {
    utl::error FLW 127 "eco: the patch touches special net $name"
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  if {[set wire [$net getWire]] ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $net setDoNotTouch $held
}
puts "eco: [llength $spares] spares taken, [llength $touched] nets to route: $touched"

# Write the patched database, its DEF and the patch's nets
set output [file rootname $::env(STAGE_OUTPUT)]
set handle [open $output.nets w]
puts $handle [join $touched \n]
close $handle
write_def $output.def
write_db $::env(STAGE_OUTPUT)
puts "eco: wrote $::env(STAGE_OUTPUT)"
