include = "signoff/spike_router.limits.toml"
design = "designs/spike_router.json"

[files]
synth = "build/spike_router/synth/1_synth.v"
odb = "build/spike_router/final/final.odb"
gds = "build/spike_router/final/final.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's chain segments are stitched after global placement; the RTL runs the partitions' chains straight through and ties scan_out[8] low until then"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each of chains 0 to 7 passes from the top's segment to u_link0 through a lockup latch that is open while the clock is low, so that the partition's first flop gets half a cycle of hold margin"

[[mode]]
name = "func"
sdc = ["constraints/spike_router.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spike_router.shift.sdc"]

[[macro]]
name = "link_partition"
lef = "build/link_partition/views/link_partition.lef"
gds = "build/link_partition/views/link_partition.gds"
lib = { slow = "build/link_partition/views/link_partition_slow.lib", typical = "build/link_partition/views/link_partition_typ.lib", fast = "build/link_partition/views/link_partition_fast.lib" }

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 5

# Scan chains
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 4.0]

# The chains end in lockup latches that launch at the falling edge
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Functional ports in scan shift, at their functional budgets
[[timing.port]]
name = ["link*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["local_*"]
modes = ["shift"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = ["ahb_*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
