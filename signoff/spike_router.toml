include = "signoff/spike_router.limits.toml"
design = "designs/spike_router.json"

[files]
synth = "build/spike_router/synth/1_synth.v"
odb = "build/spike_router/final/final.odb"
gds = "build/spike_router/final/final.gds"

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
