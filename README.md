# Bhujang-ER spike router

Bhujang-ER is the five-port address-event router of the wafer-scale neuromorphic
system, one in the digital strip of each reticle. It carries 32-bit spike events
between the four neighbor reticles (link0 to link3) and the reticle's own neuron
arrays (local), looks each event up in a 1,024-entry multicast table under
SEC-DED, steers it around dead reticles, and merges each output in timestamp
order. It is built on IHP SG13G2 at 118 MHz as four copies of one hardened
partition, `link_partition`, inside the top level `spike_router`, with ten
512x64 SRAMs (this memory release withdraws the 1024x64 macro).

![Routed spike_router: four partitions along the south edge, the top's SRAMs and logic in the spine](runs/spike_router/spike_router.png)

**The design is not signed off.** The partition is routed to GDS and its whole
signoff run gives SIGNOFF PASS (recorded in `runs/signoff.csv`). The top is
routed to GDS on its frozen outline and its whole signoff run completed: 26
checks pass, DRC, LVS, equivalence, crossings and gate simulation among them,
and setup (-1.136 ns at slow), slew and capacitance, the top's static drop
(2.82%) and its record are open. Every miss stands in `signoff/pending` with
its figure.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Router clock, partition, routed | 8.474 ns, setup and hold at slow and fast, both modes | setup +0.053 ns, hold +0.035 ns (extracted, every mode and corner) | partition signoff, SIGNOFF PASS, `runs/link_partition/route_reset_ends.rst` |
| Router clock, top, routed | 8.474 ns, setup and hold at slow and fast, both modes | setup -1.136 ns at slow in func (926 endpoints), +2.42 ns at fast; output hold -0.010 ns at slow, -0.024 ns at typical | top signoff run, `runs/spike_router/route.rst` |
| Flat timing, top with four partitions | as above | setup -1.468 ns at slow; hold -0.172 ns at slow, -0.094 ns at fast | own check `flat-timing` |
| Throughput, sustained workload | 5.0 events per cycle, 590 M events/s | 5.000 events per cycle, 590.04 M events/s at 8.474 ns (the top's setup at that period is not yet met) | bench run `workload`, top signoff goals |
| Latency, uncontended, wait bound 0 | at most 9 cycles | 7 cycles | bench run `workload` |
| Cells, partition | about 16,000 | 16,578 at synthesis, 23,512 placed with buffers and tree | `synth-partition`, partition signoff |
| Cells, top's own logic | about 16,000 | 15,568 at synthesis, 24,587 placed with buffers, tree and 1,510 diodes (367,596 um2) | `synth-top`, top signoff run |
| Starting utilization, partition | 52% | 51.8% | partition floorplan stage, `make check-floorplan` |
| Channels between partitions | at most 30 um | 20.16 um | top floorplan stage |
| Outline | 6:1 strip, frozen at RTL freeze | 7,020 x 1,170 um (partition 1,536.96 x 780 um) | *Spike router plan*, RTL freeze |
| Static IR drop | 1.5% a level, 3% in all | partition 0.06%; top 2.82% (VDD), 1.96% (VSS); 2.88% together | both signoff runs, own check `ir-sum` |
| Routing, antennas, LVS | clean | clean at both levels; the stricter antenna deck finds nothing in the top's GDS | both signoff runs, `runs/spike_router/route.rst` |
| DRC | clean | clean at both levels (the partitions as black boxes at the top, signed off on their own); density rules not run | both signoff runs |
| Clock-pin slew at typical | at most 150 ps | partition 102 ps, top 145 ps | both signoff runs (clocks) |
| Slew, capacitance, fanout | Liberty's limits | partition clean; top over on 135 pins (slew), 65 (capacitance), 2 clock roots (fanout 16) | top signoff run |
| Clock-domain crossings, equivalence, gate simulation | clean | pass at both levels | both signoff runs |
| Scan | eight equal chains a partition, nine in the block | 8 x 321 to 322 flops a partition; block chains 1,565 to 1,570 and 97 flops, each shifted through | own check `scan-chains` |
| Four-state after reset | no control output unknown | partition passes; top's `scan_out[8]` unknown for about 40 ns | own check `four-state` |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | pass | own check `tm2-spacing` |
| Current density | technology LEF limits | partition worst 13%, top worst 25% of the limit (Metal1 rails) | own check `current-density` |
| Withdrawn 1024x64 macro | absent at every level | absent from both netlists and every DEF | `scripts/check_withdrawn_macro.py` |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.5% and 99.5%; 27 of 30, 19 of 20 | top signoff run, and CI |

Figures come from runs of the flow and RTL at the commit that adds this
README's last revision, except where the row names an earlier record. Figures
before routing rest on estimated wires.

## Status

RTL freeze is declared: the RTL last changed in commit 1171492, and the frozen
outlines are 1,536.96 x 780 um for `link_partition` and 7,020 x 1,170 um for
`spike_router` (*Spike router plan*, RTL freeze).

Closed:
- specification (`doc/interface.rst`, `doc/plan.rst`), review table, reference
  model and the two Murphi protocol models;
- RTL of both levels at full size, `MERGE_DEPTH` 8 from the first synthesis,
  frozen;
- the self-checking testbench: 12 runs pass at both levels, with coverage and
  mutants above their bars, in CI;
- constraints per mode and level, synthesis, placement, clock trees, routing,
  routed repair and GDS at both levels, the partition's views used at the top;
- the partition's whole signoff run (SIGNOFF PASS), and the top's first whole
  signoff run;
- the hand-off target, `make handoff`.

Open:
- the top's setup at the slow corner: -1.136 ns on the Liberty views and
  -1.468 ns flat, after three attempts (`runs/spike_router/route.rst`); the
  routes in the 170 um bus band under the top's SRAMs couple far more than
  global routing estimates (finding P17). Next: a region for the local merge's
  slots and the band's own extracted wire values at global route;
- the top's slew, capacitance and clock-root fanout misses, and hold misses of
  up to 0.172 ns in flat timing and 0.024 ns at the output ports;
- the top's static drop (2.82% on VDD, 1.96% on VSS, against 1.5%) in the two
  rows under the partitions (finding P16);
- the top's chain 8 ends on a flop without reset, so the four-state run sees
  `scan_out[8]` unknown for about 40 ns after reset (finding P15);
- the top's record in `runs/signoff.csv`, which waits for a whole run that
  passes;
- not run: `make signoff` end to end from a clean checkout (its stages ran one
  by one on the cached build), the kit's density rules at either level, and the
  stricter antenna deck on the partition's GDS (on the top's GDS it found
  nothing).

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
| `make place-top`, `make groute-top`, `make final-top` | the top through placement, global route, and routing to GDS |
| `make signoff-top` | the top's whole signoff run |
| `make own-checks` | the project's own checks on the built layouts |
| `make handoff` | the block's GDS, LEF, Liberty, netlists, SPEF, SDC and pin order in `build/handoff` |
| `make signoff` | every level from a clean checkout to GDS, both signoff runs, the own checks and the hand-off views |

A stage reruns when the content of one of its inputs or its settings changes,
not for a newer date. Routed stages keep eight threads, so that a rerun routes
alike.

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
