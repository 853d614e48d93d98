include = ["signoff/spike_router.limits.toml", "signoff/spike_router.common.toml"]
design = "designs/spike_router.json"

# The top holds four partitions and two SRAMs in a 7 x 1.2 mm layout: every tool gets three times
# its default time
patience = 3

# The partition whose views the top reads
[vars]
partition = "build/link_partition"

[files]
synth = "build/spike_router/synth/1_synth.v"
odb = "build/spike_router/final/final.odb"
gds = "build/spike_router/final/final.gds"

# The GDS carries metal fill from flow/common/fill.py
[decks]
density = true

