# Spike router: modes, ports and exceptions of every release

[[inserted]]
hold = { scan_en = 0, "u_link0/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's chain segments are stitched after global placement; the RTL runs the partitions' chains straight through and ties scan_out[8] low until then. Stitching rewires u_link0's scan inputs from the ports to the top's lockup latches, and a partition reads them only in shift, so the functional comparison holds them at 0"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each of chains 0 to 7 passes from the top's segment to u_link0 through a lockup latch that is open while the clock is low, so that the partition's first flop gets half a cycle of hold margin"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the AHB-Lite slave tells an active transfer by HTRANS[1] alone; SEQ and NONSEQ are served alike, so HTRANS[0] is not read (Bhujang-ER interface, Transfers)"

# Clock-domain crossings of the configuration port (Bhujang-ER interface, Transfers; Spike router plan, Clocks and resets)
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request", "u_crossing.acknowledge", "u_crossing.router_ready"]
modes = ["func", "shift"]
reason = "the four-phase request and acknowledge, and the router domain's out-of-reset level, each enter a two-stage synchronizer of the other domain"

[[crossing]]
scheme = "reset"
from = ["rst_router_n"]
to = ["u_router_reset_sync.u_sync.data_out", "u_router_reset_sync.u_sync.first_stage"]
modes = ["func"]
reason = "the router reset pin is asserted asynchronously and released through a two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_router_n"]
modes = ["shift"]
reason = "in test mode the router reset bypasses its synchronizer and drives the router registers' reset pins, the clock gates and the partitions' reset pins directly; the tester holds it high while the chains shift (Bhujang-ER interface, Scan test)"

[[crossing]]
scheme = "reset"
from = ["rst_fabric_n"]
to = ["u_ahb.u_reset_sync.first_stage"]
modes = ["func", "shift"]
reason = "the fabric reset pin enters only the first stage of the AHB slave's two-stage synchronizer, as data, since the slave answers the bus in reset and resets at clock edges alone"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.write", "u_ahb.wdata", "u_ahb.address"]
modes = ["func", "shift"]
reason = "held by the fabric side from the request until the acknowledge; the router side takes them only on the start that follows the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_crossing.rdata"]
modes = ["func", "shift"]
reason = "held by the router side from the acknowledge until the next start; the fabric side takes it only after the synchronized acknowledge"

[[mode]]
name = "func"
sdc = ["constraints/spike_router.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spike_router.shift.sdc"]

[[macro]]
name = "link_partition"
lef = "$partition/views/link_partition.lef"
gds = "$partition/views/link_partition.gds"
lib = { slow = "$partition/views/link_partition_slow.lib", typical = "$partition/views/link_partition_typ.lib", fast = "$partition/views/link_partition_fast.lib" }
# The partition's own whole signoff run, which make signoff-partition writes
report = "$partition/signoff_full/report.json"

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

# Chain 8 ends in a fabric-clock flop, with the fabric side's 4 ns
[[timing.port]]
name = ["scan_out[8]"]
modes = ["func"]
output_ns = [0.0, 4.0]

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

[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 10.0]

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
