include = "signoff/link_partition.limits.toml"
design = "designs/link_partition.json"

[files]
synth = "build/link_partition/synth/1_synth.v"
odb = "build/link_partition/final/final.odb"
gds = "build/link_partition/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/link_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/link_partition.shift.sdc"]
