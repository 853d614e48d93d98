# Bhujang-ER spike router

Bhujang-ER is the five-port address-event router of the wafer-scale neuromorphic
system, one in the digital strip of each reticle. It carries 32-bit spike events
between the four neighbor reticles (link0 to link3) and the reticle's own neuron
arrays (local), looks each event up in a 1,024-entry multicast table under
SEC-DED, steers it around dead reticles, and merges each output in timestamp
order. It is built on IHP SG13G2 at 118 MHz as four copies of one hardened
partition, `link_partition`, inside the top level `spike_router`, with ten
512x64 SRAMs (this memory release withdraws the 1024x64 macro).

![Placed spike_router: four partitions along the south edge, the top's SRAMs and local merge in the spine](runs/spike_router/spike_router_placed.png)

**The design is not signed off.** The partition is routed to GDS and its whole
signoff run gives SIGNOFF PASS (recorded in `runs/signoff.csv`); the top has
its clock tree but is not yet routed, and its misses stand in `signoff/pending`.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Router clock, partition, routed | 8.474 ns, setup and hold at slow and fast, both modes | setup +0.053 ns, hold +0.035 ns (extracted, every mode and corner) | partition signoff, SIGNOFF PASS, `runs/link_partition/route_reset_ends.rst` |
| Router clock, top | 8.474 ns | placed +0.412 ns (estimated wires); trial global route -3.40 ns | `runs/spike_router/placement.rst` |
| Fabric clock, top | 20 ns | placed, no negative slack (estimated wires) | `runs/spike_router/placement.rst` |
| Throughput, sustained workload | 5.0 events per cycle, 590 M events/s | 5.000 events per cycle, 590 M events/s | bench run `workload` |
| Latency, uncontended, wait bound 0 | at most 9 cycles | 7 cycles | bench run `workload` |
| Cells, partition | about 16,000 | 16,578 at synthesis, 23,512 placed with buffers and tree | `synth-partition`, partition signoff |
| Cells, top's own logic | about 16,000 | 15,568 at synthesis | `synth-top` |
| Starting utilization, partition | 52% | 51.9% | `make check-floorplan` |
| Channels between partitions | at most 30 um | 20.16 um | `runs/spike_router/placement.rst` |
| Static IR drop | 1.5% a level, 3% in all | partition 0.06%; top not yet run | partition signoff |
| Routing, DRC, LVS, antennas | clean | partition clean; top not routed | partition signoff |
| Clock-pin slew at typical | at most 150 ps | partition at most 102 ps | partition signoff |
| Withdrawn 1024x64 macro | absent at every level | absent from both netlists and every DEF | `scripts/check_withdrawn_macro.py` |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.5% and 99.5%; 27 of 30, 19 of 20 | `signoff --only coverage,mutants` at the top |

Figures come from runs of the flow and RTL at the commit that adds this
README's last revision, except where the row names an earlier record. Figures before routing rest on estimated
wires.

## Status

Closed:
- specification (`doc/interface.rst`, `doc/plan.rst`), review table, reference
  model and the two Murphi protocol models;
- RTL of both levels at full size, `MERGE_DEPTH` 8 from the first synthesis;
- the self-checking testbench: 12 runs pass at both levels, with coverage and
  mutants above their bars;
- constraints per mode and level, synthesis, and placement of both levels
  within 5% of the period;
- the partition's clock tree, routing, ECO, GDS and views, with a whole signoff
  run.

Open:
- the top's clock tree, routing and GDS, so the top's signoff, the flat timing
  across the hierarchy, the summed IR drop and the TopMetal2 spacing check
  cannot run yet;
- the four-state run has not been repeated since the partition's chains were
  made to end on flops with reset;
- RTL freeze is not declared, and the hand-off package is not built.

## Using the repository

The test command, which CI runs through `.ci/run`:

    make ci

It runs the lock comparison, the reference model's tests, the project's own
checks against their bad inputs, a four-state RTL simulation, `signoff run
--only lock,design,bench` at both levels with coverage and mutants at the top,
the partition flow through global placement with its gate and floorplan check,
and `signoff run --early` at both levels.

| Target | What it does |
|---|---|
| `make model` | runs the two Murphi protocol models (installs rumur) |
| `make place-partition`, `make final-partition` | the partition through placement, and through routing to GDS |
| `make views-partition` | the partition's LEF abstract and Liberty views for the top |
| `make signoff-partition` | the partition's whole signoff run |
| `make place-top` | the top through placement |
| `make own-checks` | the project's own checks on the built layouts |
| `make signoff` | every level as far as the flow goes, both signoff runs and the own checks |

Tools: the machine's `signoff` command (the project's sign-off, configured in
`signoff/`), OpenROAD and OpenROAD-flow-scripts, Yosys with read_slang,
Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, Python 3
with pytest, and rumur for `make model`.

| Folder | Contents |
|---|---|
| `doc/` | the plan (`plan.rst`), the interface specification (`interface.rst`), the review table (`design_review.rst`) and integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model, its tests and vector generator, and the Murphi models |
| `constraints/` | one SDC per mode and level |
| `flow/` | technology set-up, synthesis settings and the Tcl stages of each level |
| `signoff/` | signoff configurations, locked limits and the pending list |
| `scripts/` | the project's own checks |
| `tests/` | test inputs, and the bad inputs each own check is seen failing on |
| `handoff/` | the committed pin order of each level |
| `runs/` | the table of runs, run records and layout pictures |
