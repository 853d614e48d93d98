# Patch's routing into the patched database

# Read the patched database, in which the patch's nets have no wires
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set handle [open [file rootname $::env(STAGE_INPUT)].nets]
set patch_nets [split [string trim [read $handle]] \n]
close $handle

# Take each patch net's routing from the scratch session's DEF
set entries [dict create]
set handle [open $::env(ECO_ROUTED_DEF)]
set in_nets 0
set name ""
while {[gets $handle line] >= 0} {
  if {[string match "NETS *" $line]} {
    set in_nets 1
    continue
  }
  if {[string match "END NETS*" $line]} {
    break
  }
  if {!$in_nets} {
    continue
  }
  if {[regexp {^\s*- (\S+)} $line -> entry_name]} {
    set name [expr {[lsearch -exact $patch_nets $entry_name] >= 0 ? $entry_name : ""}]
  }
  if {$name ne ""} {
    dict append entries $name " $line"
  }
}
close $handle

# Encode the DEF wiring of one net as its database wire
# Each ROUTED or NEW statement is a path on its layer: points, with * for an unchanged coordinate,
# tech vias that move the path to their other layer, and patches (RECT) at the last point.
proc encode_net {net text} {
  global tech
  set routing [string range $text [string first "+ ROUTED" $text] end]
  set tokens [regexp -all -inline {\S+} [string map {( " ( " ) " ) "} $routing]]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set index 0
  set count [llength $tokens]
  set x 0
  set y 0
  while {$index < $count} {
    set token [lindex $tokens $index]
    switch -- $token {
      + - ROUTED - NEW {
        if {$token eq "+" && [lindex $tokens [expr {$index + 1}]] ne "ROUTED"} {
          break
        }
        if {$token ne "+"} {
          incr index
          set layer [$tech findLayer [lindex $tokens $index]]
          if {$layer eq "NULL"} {
            utl::error FLW 140 "eco wires: [$net getName] names no layer at '[lindex $tokens $index]'"
          }
          $encoder newPath $layer ROUTED
        }
      }
      ( {
        if {[lindex $tokens [expr {$index - 1}]] eq "RECT"} {
          lassign [lrange $tokens [expr {$index + 1}] [expr {$index + 4}]] x1 y1 x2 y2
          $encoder addRect $x1 $y1 $x2 $y2
          incr index 5
        } else {
          set px [lindex $tokens [expr {$index + 1}]]
          set py [lindex $tokens [expr {$index + 2}]]
          set x [expr {$px eq "*" ? $x : $px}]
          set y [expr {$py eq "*" ? $y : $py}]
          if {[lindex $tokens [expr {$index + 3}]] ne ")"} {
            utl::error FLW 145 "eco wires: [$net getName] has a point with an extension, which is not read"
          }
          $encoder addPoint $x $y
          incr index 3
        }
      }
      RECT - ; {
      }
      default {
        set via [$tech findVia $token]
        if {$via eq "NULL"} {
          utl::error FLW 141 "eco wires: [$net getName] has '$token', which is no tech via"
        }
        $encoder addTechVia $via
      }
    }
    incr index
  }
  $encoder end
}

foreach name $patch_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 142 "eco wires: no net $name in the patched database"
  }
  if {[$net getWire] ne "NULL"} {
    utl::error FLW 143 "eco wires: net $name still has its released wire"
  }
  if {![dict exists $entries $name] || [string first "+ ROUTED" [dict get $entries $name]] < 0} {
    utl::error FLW 144 "eco wires: net $name is not routed in $::env(ECO_ROUTED_DEF)"
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  encode_net $net [dict get $entries $name]
  $net setDoNotTouch $held
  puts "eco wires: $name, [llength [regexp -all -inline {NEW} [dict get $entries $name]]] paths after the first"
}
puts "eco wires: [llength $patch_nets] nets take their routing from $::env(ECO_ROUTED_DEF)"
write_db $::env(STAGE_OUTPUT)
puts "eco wires: wrote $::env(STAGE_OUTPUT)"
