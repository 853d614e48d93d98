# Metal-only change of the spike router on the released database, with the edits of eco/
name = "spike_router-eco"
include = ["signoff/spike_router.limits.toml", "signoff/spike_router.common.toml"]
design = "build/eco/source/designs/spike_router.json"

# The top holds four partitions and two SRAMs in a 7 x 1.2 mm layout: every tool gets three times
# its default time
patience = 3

[vars]
# The patched partition, whose views are written again
partition = "build/eco/link_partition"
# The database judged: the final one, or the edit stage's, whose netlist equivalence checks before
# the patch is routed (-D database=build/eco/spike_router/7_1_edit.odb)
database = "build/eco/spike_router/final/final.odb"

[files]
synth = "build/eco/spike_router/synth/1_synth.v"
odb = "$database"
gds = "build/eco/spike_router/final/final.gds"

# The release's fill, cut back only around the patch's wires
[decks]
density = true

# Start at the release's database; every layer that the patch does not route on stays as released
[frozen]
start = "build/spike_router/final/final.odb"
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
