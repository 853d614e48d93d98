include = ["signoff/link_partition.limits.toml", "signoff/link_partition.common.toml"]
design = "designs/link_partition.json"

[files]
synth = "build/link_partition/synth/1_synth.v"
odb = "build/link_partition/final/final.odb"
gds = "build/link_partition/final/final.gds"

# The GDS carries metal fill from flow/common/fill.py
[decks]
density = true
