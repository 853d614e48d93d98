# Link partition: modes, ports and exceptions of every release

# Scan chains stitched by the flow after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, and the RTL ties scan_out low until then"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain ends in a lockup latch that is open while the clock is low, so the next chain segment gets half a cycle of hold margin"

[[mode]]
name = "func"
sdc = ["constraints/link_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/link_partition.shift.sdc"]

# Port budgets of the partition on the router clock
[[timing.port]]
name = "*"
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "sg13g2_buf_4"
load_ff = 5

# Link port: the link's 3.0 ns and the top's short wire to the south edge
[[timing.port]]
name = ["link_*"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

# Spine side: registered on both sides, the top's wire outside
[[timing.port]]
name = ["bus_in_*", "credit_in*", "cfg_req", "cfg_write", "cfg_addr*", "cfg_wdata*", "port_enable*", "rst_router_n", "partition_index*"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["bus_out_*", "credit_out*", "cfg_ack", "cfg_rdata*"]
output_ns = [0.0, 6.5]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 10.0]

# Scan enable: the tester's 10 ns and the top's tree
[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 16.0]
