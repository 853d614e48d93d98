# Top-level flow helpers

source [file join $::env(FLOW_COMMON) edits.tcl]

set memory_master RM_IHPSG13_1P_512x64_c2_bm_bist

# Print one figure of the stage, for the log and the terminal
proc figure {name value {unit um}} {
  puts [format "%s: %-28s %12.3f %s" $::stage $name $value $unit]
}

# Convert between microns and database units
proc dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

proc microns {units} {
  return [expr {double($units) / $::dbu}]
}

# Round to a grid
proc snap_down {value grid {origin 0.0}} {
  return [expr {$origin + floor(($value - $origin) / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid {origin 0.0}} {
  return [expr {$origin + ceil(($value - $origin) / $grid - 1e-6) * $grid}]
}

# Find instances by master name, in order of their names
proc instances_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Estimate wires as the layer plan routes them: east-west on Metal5 and Metal3, north-south on Metal4
# Global-route estimates take each layer's resistance and capacitance from the top's own
# extraction (flow/spike_router/wire_rc.tcl). With the partition's values, Metal5 in the spine
# had three quarters of its extracted capacitance; with the platform's, under half, and the top's
# repair after global routing read -0.19 ns where its extracted wires gave -1.88 ns in the first
# pass. Placement estimates (set_wire_rc -layers) read the technology LEF's values.
proc set_top_wire_rc {} {
  source [file join $::env(FLOW_COMMON) .. spike_router wire_rc.tcl]
  set_wire_rc -signal -layers {Metal3 Metal4 Metal5}
  set_wire_rc -clock -layers {Metal3 Metal4 Metal5}
}

# Write the stage's database
proc write_stage {} {
  write_db $::env(STAGE_OUTPUT)
  puts "$::stage: wrote $::env(STAGE_OUTPUT)"
}

# Clock the memories early by planned useful skew
# Before the clock tree the clock is ideal, so the advance stands as a negative latency at the
# memories' clock pins. The tree later builds it with delay on the register branches. At 1.0 ns the
# tree met it (0.997 ns at slow), but the lead over the earliest flop round the banks came to
# 0.287 ns at fast against its floor of 0.30 (BANK_LEAD_FAST): the fast corner keeps about 0.36 of
# the slow advance, and that flop sat 0.07 ns ahead of the mean. 1.1 ns leaves about 0.32 ns.
set memory_clock_advance 1.1
proc advance_memory_clocks {} {
  foreach inst [instances_of $::memory_master] {
    set_clock_latency [expr {-$::memory_clock_advance}] [get_pins [$inst getName]/A_CLK]
  }
}

# Set the top's routing layers and their reserves
proc set_top_routing_layers {} {
  source $::env(FASTROUTE_TCL)
}

# Set the geometry of the north pins: Metal4, four widths deep, four site widths apart
proc set_pin_geometry {} {
  set ::pin_layer [[[ord::get_db] getTech] findLayer Metal4]
  set ::pin_width [microns [$::pin_layer getWidth]]
  set ::pin_depth [expr {4 * $::pin_width}]
  set ::track_pitch [microns [[[lindex [$::block getRows] 0] getSite] getWidth]]
  set ::pin_pitch [expr {4 * $::track_pitch}]
  set ::die_height [microns [[$::block getDieArea] yMax]]
}

# List the signal ports that match a pattern, in bus order
proc bus_ports {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getSigType] eq "SIGNAL"} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Place a row of pins on the north edge, from x onwards
proc north_pins {names x} {
  global pin_layer pin_width pin_depth pin_pitch die_height
  foreach name $names {
    place_pin -pin_name $name -layer [$pin_layer getName] -location [list $x [expr {$die_height - $pin_depth / 2}]] \
      -pin_size [list $pin_width $pin_depth] -force_to_die_boundary
    set x [expr {$x + $pin_pitch}]
  }
  return $x
}
