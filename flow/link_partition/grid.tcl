# Partition power grid

set stage_input $::env(STAGE_INPUT)
source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/edits.tcl

# Join cell and bank supplies to the two nets
join_supplies

# Build the cell grid
# The TopMetal1 straps are the partition's supply pins, which the top joins from TopMetal2.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $::env(STRAP_WIDTH) \
  -pitch $::env(STRAP_PITCH) -offset 13.6 -spacing 4.0
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# Cross the banks' Metal4 supply pins with Metal5
# At a 15 um pitch at least two VDD straps cross the 38.8 um of VDD! pins at the pin edge.
define_pdn_grid -name bank_grid -macro -cells $::env(BANK_MASTER) -voltage_domains CORE \
  -halo {2 2 2 2}
add_pdn_stripe -grid bank_grid -layer Metal5 -width $::env(BANK_STRAP_WIDTH) -pitch 15.0 \
  -offset 5.0 -spacing 5.5
add_pdn_connect -grid bank_grid -layers {Metal4 Metal5}
add_pdn_connect -grid bank_grid -layers {Metal5 TopMetal1}

pdngen

# Check the grid, before any cell is placed
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
puts "grid: VDD and VSS connected"

write_db $::env(STAGE_OUTPUT)
puts "grid: wrote $::env(STAGE_OUTPUT)"
