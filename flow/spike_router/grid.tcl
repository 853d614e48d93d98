# Top-level power grid

set stage grid
set stage_input $::env(STAGE_INPUT)
source $::env(FLOW_COMMON)/open.tcl
source [file join [file dirname [info script]] helpers.tcl]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set die_width [microns [[$block getDieArea] dx]]
set partitions [instances_of link_partition]
set memories [instances_of $memory_master]

# Join the supplies
join_supplies

# Estimate the current from the top's own power at the slow corner
# The memories read in every cycle. The partitions are about the size of the top's own logic,
# and the clock tree and wires are not built yet, so the estimate is five times the top and doubled.
set supply 1.08
sta::set_power_activity -input -activity 0.1
foreach inst $memories {
  foreach pin {A_MEN A_REN} {
    set_power_activity -pins [get_pins [$inst getName]/$pin] -activity 0.0 -duty 1.0
  }
}
set slow [sta::find_scene slow]
set top_power [lindex [sta::design_power $slow] 3]
set memory_power 0.0
foreach inst $memories {
  set memory_power [expr {$memory_power + [lindex [sta::instance_power [sta::find_instance [$inst getName]] $slow] 3]}]
}
set block_current [expr {2.0 * 5 * $top_power / $supply}]
set memory_current [expr {2.0 * $memory_power / [llength $memories] / $supply}]
figure top_power [expr {1e3 * $top_power}] mW
figure block_current [expr {1e3 * $block_current}] mA
figure memory_current [expr {1e3 * $memory_current}] mA

# Estimate the current density where the top's cells are packed, at full utilization
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set local_density [expr {2.0 * ($top_power - $memory_power) / $supply / $cell_area}]
figure local_current_density [expr {1e6 * $local_density}] uA/um2

# Read the DC current limits and the resistances of the technology LEF
# OpenDB does not keep DCCURRENTDENSITY, and the platform's set_layer_rc has replaced the kit's
# resistances in the database by wire-model fits (Metal1 ten times the kit's sheet resistance,
# vias a tenth of its cut resistance), so both are read from the file itself.
set limit {}
set resistance {}
set stream [open $::env(TECH_LEF)]
set layer ""
while {[gets $stream line] >= 0} {
  set line [string trimright $line]
  if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
  } elseif {$line eq "END $layer"} {
    set layer ""
  } elseif {$layer eq ""} {
    continue
  } elseif {[regexp {DCCURRENTDENSITY\s+AVERAGE\s+([0-9.]+)} $line -> value]} {
    dict set limit $layer [expr {$value * 1e-3}]
  } elseif {[regexp {^\s*RESISTANCE\s+(RPERSQ\s+)?([0-9.]+)\s*;} $line -> - value]} {
    dict set resistance $layer $value
  }
}
close $stream
foreach layer {Metal1 Via1 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2} {
  figure "limit_$layer" [expr {1e3 * [dict get $limit $layer]}] mA/um_or_cut
}

# Make the Metal1 rails as wide as the cells' own
set inverter [[ord::get_db] findMaster sg13g2_inv_1]
set rail_width 0.0
foreach mpin [[$inverter findMTerm VDD] getMPins] {
  foreach box [$mpin getGeometry] {
    if {[$box getDX] == [$inverter getWidth]} {
      set rail_width [microns [$box getDY]]
    }
  }
}
set row_height [microns [$inverter getHeight]]
set rail_resistance [expr {[[$tech findLayer Metal1] getResistance] / $rail_width}]
figure rail_width $rail_width

# Derive the TopMetal1 pairs, one centred in every channel and more between
# A pair must clear the partitions' own TopMetal1 in a channel, and the rails between two
# straps may drop at most 0.3% of the supply.
set topmetal1 [$tech findLayer TopMetal1]
set topmetal1_spacing [microns [$topmetal1 getSpacing]]
set partition_width [microns [[[lindex $partitions 0] getMaster] getWidth]]
set partition_left [microns [lindex [[lindex $partitions 0] getOrigin] 0]]
set partition_pitch [expr {[microns [lindex [[lindex $partitions 1] getOrigin] 0]] - $partition_left}]
set channel [expr {$partition_pitch - $partition_width}]
set strap_gap [expr {2 * $topmetal1_spacing}]
set strap1_width [snap_down [expr {($channel - 2 * $topmetal1_spacing - $strap_gap) / 2}] 0.01]
set rail_drop [expr {0.003 * $supply}]
set rail_span [expr {sqrt(8.0 * $rail_drop / ($local_density * $row_height * $rail_resistance))}]
set memory_width [microns [[[lindex $memories 0] getMaster] getWidth]]
set strap1_target [expr {min($rail_span, $memory_width / 4)}]
set strap1_count [expr {int(ceil($partition_pitch / $strap1_target))}]
set strap1_pitch [snap_down [expr {$partition_pitch / $strap1_count}] 0.01]
set channel_center [expr {$partition_left + $partition_width + $channel / 2}]
set strap1_start [expr {$channel_center - $strap_gap / 2 - $strap1_width / 2 - $core_left}]
set strap1_offset [snap_down [expr {fmod($strap1_start, $strap1_pitch)}] 0.01]
figure rail_span_limit $rail_span
figure strap1_width $strap1_width
figure strap1_gap $strap_gap
figure strap1_pitch $strap1_pitch
figure strap1_offset $strap1_offset

# Check the rails and their vias at every TopMetal1 strap
set rail_current [expr {$local_density * $row_height * $strap1_pitch / 2}]
figure rail_current [expr {1e3 * $rail_current}] mA
figure rail_current_limit [expr {1e3 * [dict get $limit Metal1] * $rail_width}] mA
set rail_drop_estimate [expr {$local_density * $row_height * $rail_resistance * $strap1_pitch * $strap1_pitch / 8}]
figure rail_drop [expr {100.0 * $rail_drop_estimate / $supply}] %
set via1 [$tech findLayer Via1]
set via1_pitch [microns [expr {[$via1 getWidth] + [$via1 getSpacing]}]]
set via1_cuts [expr {int(($strap1_width - [microns [$via1 getWidth]]) / $via1_pitch) + 1}]
figure via1_current_per_cut [expr {1e3 * 2 * $rail_current / $via1_cuts}] mA

# Derive the TopMetal2 pairs over the whole block, which are the block's supply pins
# At most 150 um apart, so that every partition is fed at five heights or more. Together they
# cover a quarter of the area, TopMetal2's minimum density, and wide lines keep 5 um apart (TM2.bR).
set topmetal2 [$tech findLayer TopMetal2]
set strap2_gap 5.0
set strap2_count [expr {int(ceil($core_height / 150.0))}]
set strap2_pitch [snap_down [expr {$core_height / $strap2_count}] 0.01]
set strap2_end_current [expr {$block_current / $strap2_count / 2}]
set strap2_width [snap_up [expr {max(0.25 * $strap2_pitch / 2, $strap2_end_current / [dict get $limit TopMetal2])}] 0.5]
set strap2_offset [snap_down [expr {($strap2_pitch - $strap2_width - $strap2_gap) / 2}] 0.01]
set strap2_end_drop [expr {$block_current * [$topmetal2 getResistance] * $die_width / (8 * $strap2_count * $strap2_width)}]
figure strap2_width $strap2_width
figure strap2_gap $strap2_gap
figure strap2_pitch $strap2_pitch
figure strap2_offset $strap2_offset
figure strap2_count $strap2_count pairs
figure strap2_density [expr {100.0 * 2 * $strap2_width / $strap2_pitch}] %
figure strap2_end_current [expr {1e3 * $strap2_end_current}] mA
figure strap2_current_limit [expr {1e3 * [dict get $limit TopMetal2] * $strap2_width}] mA
figure strap2_drop_if_fed_at_ends [expr {100.0 * $strap2_end_drop / $supply}] %
# Count the partition feeds, where TopMetal2 crosses a partition's TopMetal1 supply pins
set partition_pins 0
foreach mpin [[[[lindex $partitions 0] getMaster] findMTerm VDD] getMPins] {
  incr partition_pins [llength [$mpin getGeometry]]
}
set partition_height [microns [[[lindex $partitions 0] getMaster] getHeight]]
set partition_crossings [expr {$partition_pins * int($partition_height / $strap2_pitch)}]
set topvia2 [$tech findLayer TopVia2]
set topvia2_pitch [microns [expr {[$topvia2 getWidth] + [$topvia2 getSpacing]}]]
set topvia2_cuts [expr {int(($strap2_width - [microns [$topvia2 getWidth]]) / $topvia2_pitch)}]
set partition_current [expr {$block_current / 5}]
figure partition_feeds $partition_crossings crossings
figure topvia2_current_per_cut [expr {1e3 * $partition_current / $partition_crossings / $topvia2_cuts}] mA

set strap1_current [expr {$local_density * $strap1_pitch * $strap2_pitch / 2}]
figure strap1_current [expr {1e3 * $strap1_current}] mA
figure strap1_current_limit [expr {1e3 * [dict get $limit TopMetal1] * $strap1_width}] mA

# Derive the Metal5 pairs across each memory's Metal4 supply pins
set memory_height [microns [[[lindex $memories 0] getMaster] getHeight]]
set metal5 [$tech findLayer Metal5]
set strap5_count 2
set strap5_pitch [snap_down [expr {$memory_height / $strap5_count}] 0.01]
set strap5_width [snap_up [expr {max($memory_current / [dict get $limit Metal5] / $strap5_count, 10 * [microns [$metal5 getWidth]])}] 0.1]
set strap5_gap $strap5_width
set strap5_offset [snap_down [expr {($strap5_pitch - $strap5_width - $strap5_gap) / 2}] 0.01]
figure strap5_width $strap5_width
figure strap5_pitch $strap5_pitch
figure strap5_current [expr {1e3 * $memory_current / $strap5_count}] mA
figure strap5_current_limit [expr {1e3 * [dict get $limit Metal5] * $strap5_width}] mA

# Derive the feed of the rows under the partitions
# These rows keep the link ports' hold cells. They get a TopMetal2 pair of their own along the
# south gap, and every TopMetal1 strap position reaches down to it. The rail between the two rows
# carries the current of both, and between two feeds it may drop 0.3% of the supply, the via
# stack from Metal1 to TopMetal1 included.
set gap_top [microns [[[lindex $partitions 0] getBBox] yMin]]
set gap_height [expr {$gap_top - $core_bottom}]
set gap_rail_current [expr {2 * $local_density * $row_height}]
set gap_rail_resistance [expr {[dict get $resistance Metal1] / $rail_width}]
set via2 [$tech findLayer Via2]
set topvia1 [$tech findLayer TopVia1]
set via_cuts [expr {int(($strap1_width - [microns [$via2 getWidth]]) / [microns [expr {[$via2 getWidth] + [$via2 getSpacing]}]])}]
set topvia1_cuts [expr {int(($strap1_width - [microns [$topvia1 getWidth]]) / [microns [expr {[$topvia1 getWidth] + [$topvia1 getSpacing]}]])}]
set stack_resistance [expr {double([dict get $resistance TopVia1]) / $topvia1_cuts}]
foreach cut {Via1 Via2 Via3 Via4} {
  set stack_resistance [expr {$stack_resistance + double([dict get $resistance $cut]) / $via_cuts}]
}

# Solve bow * pitch^2 + stack * pitch = drop for the widest feed pitch
set bow [expr {$gap_rail_current * $gap_rail_resistance / 8}]
set stack [expr {$gap_rail_current * $stack_resistance}]
set gap_span [expr {(sqrt($stack * $stack + 4 * $bow * $rail_drop) - $stack) / (2 * $bow)}]
set gap_drop_estimate [expr {$bow * $strap1_pitch * $strap1_pitch + $stack * $strap1_pitch}]
figure gap_height $gap_height
figure gap_rail_current [expr {1e6 * $gap_rail_current}] uA/um
figure gap_rail_resistance $gap_rail_resistance ohm/um
figure stack_resistance $stack_resistance ohm
figure gap_span_limit $gap_span
figure gap_feed_pitch $strap1_pitch
figure gap_drop [expr {100.0 * $gap_drop_estimate / $supply}] %
if {$strap1_pitch > $gap_span} {
  utl::error FLW 30 "TopMetal1 pitch of $strap1_pitch um is over the $gap_span um that the rows under the partitions allow"
}

# Fit the gap's TopMetal2 pair between the core edge and the partitions
# Neither line is wider than 5 um, so the two may keep the plain TopMetal2 spacing (TM2.bR).
set gap_strap_gap [microns [$topmetal2 getSpacing]]
set gap_strap_width [expr {min([snap_down [expr {($gap_height - $gap_strap_gap) / 2}] 0.01], 5.0)}]
set gap_strap_offset [expr {$gap_strap_width / 2}]
set gap_strap_current [expr {$gap_rail_current * $core_width / 2}]
figure gap_strap_width $gap_strap_width
figure gap_strap_gap $gap_strap_gap
figure gap_strap_current [expr {1e3 * $gap_strap_current}] mA
figure gap_strap_current_limit [expr {1e3 * [dict get $limit TopMetal2] * $gap_strap_width}] mA

# Build the core grid
# Offsets place the centre of the first (VDD) strap. The gap pair is a single strap of each
# net, but pdngen wants a pitch for it all the same.
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2 -starts_with POWER
add_pdn_stripe -grid top -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width $strap1_width -spacing $strap_gap \
  -pitch $strap1_pitch -offset $strap1_offset -allow_out_of_core
add_pdn_stripe -grid top -layer TopMetal2 -width $strap2_width -spacing $strap2_gap \
  -pitch $strap2_pitch -offset $strap2_offset -extend_to_boundary
add_pdn_stripe -grid top -layer TopMetal2 -width $gap_strap_width -spacing $gap_strap_gap \
  -pitch $core_height -offset $gap_strap_offset -number_of_straps 1 -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Build the memory grid
define_pdn_grid -name memory -voltage_domains CORE -macro -cells $memory_master \
  -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid memory -layer Metal5 -width $strap5_width -spacing $strap5_gap \
  -pitch $strap5_pitch -offset $strap5_offset
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}

# Join the partitions from TopMetal2 to their TopMetal1 pins
define_pdn_grid -name partition -voltage_domains CORE -macro -cells link_partition \
  -grid_over_pg_pins
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen

# Check every supply
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
puts "grid: VDD and VSS connected"

write_stage
