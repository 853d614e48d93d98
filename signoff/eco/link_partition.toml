# Metal-only change of the link partition on the released database, with the edits of eco/
name = "link_partition-eco"
include = ["signoff/link_partition.limits.toml", "signoff/link_partition.common.toml"]
design = "build/eco/source/designs/link_partition.json"

[vars]
# The database judged: the final one, or the edit stage's, whose netlist equivalence checks before
# the patch is routed (-D database=build/eco/link_partition/7_1_edit.odb)
database = "build/eco/link_partition/final/final.odb"

[files]
synth = "build/eco/link_partition/synth/1_synth.v"
odb = "$database"
gds = "build/eco/link_partition/final/final.gds"

# The release's fill, cut back only around the patch's wires
[decks]
density = true

# Start at the release's database; every layer that the patch does not route on stays as released
[frozen]
start = "build/link_partition/final/final.odb"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only change on the tape-out database: spare cells take the new logic, so no cell is added, moved or resized, and the patch's nets are routed on Metal1 to Metal3 alone"

# A metal-only change adds, removes, resizes and moves no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
