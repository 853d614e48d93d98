# Scan replacement

# Swap every flop for its scan twin before the grid, because scan_replace crashes on IHP once
# the grid is built
scan_replace

# Join every scan enable to scan_en, and leave the scan inputs to chain stitching
set enable_net [[$block findBTerm scan_en] getNet]
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $name]} {
    [$inst findITerm SCE] connect $enable_net
    incr scan_flops
  } elseif {[string match sg13g2_df* $name]} {
    lappend plain_flops [$inst getName]
  }
}
puts "scan: $scan_flops scan flops, [llength $plain_flops] plain flops"
if {[llength $plain_flops] > 0} {
  utl::error FLW 10 "flops left without scan: [lrange $plain_flops 0 9]"
}
