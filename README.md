# Bhujang-ER spike router

Bhujang-ER is the five-port address-event router of the wafer-scale neuromorphic
system, one in the digital strip of each reticle. It carries 32-bit spike events
between the four neighbor reticles (link0 to link3) and the reticle's own neuron
arrays (local), looks each event up in a 1,024-entry multicast table under
SEC-DED, steers it around dead reticles, and merges each output in timestamp
order. It is built on IHP SG13G2 at 118 MHz as four copies of one hardened
partition, `link_partition`, inside the top level `spike_router`, with ten
512x64 SRAMs (this memory release withdraws the 1024x64 macro).

![Placed spike_router with the spine stage: the partitions along the south edge, the local merge (west of the SRAMs), lookup (under them), AHB and crossing (east) and the four spine stages, each in its region (placement of commit 494da67)](runs/spike_router/spike_router_placed.png)

**The design is not signed off.** The partition gives SIGNOFF PASS, recorded in
`runs/signoff.csv`, and rebuilt from a clean checkout to the same figures. The
top was routed and signed off once before the spine stage (26 checks passed,
setup missed by 1.136 ns). The spine stage and the closure fixes that followed
are in the RTL and the flow, and the top with them has been run to global
route, not yet routed. Every open item stands in `signoff/pending` with its
figure.

## Targets and results

Figures name the run and the commit that made them. "First pass" is the top's
routed layout and whole signoff run at commit 0a77d55, before the spine stage.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Router clock, partition, routed | 8.474 ns, setup and hold at slow and fast, both modes | setup +0.053 ns, hold +0.035 ns (extracted, every mode and corner) | partition signoff, SIGNOFF PASS; repeated from a clean checkout of 9f187ae, same figures (`runs/link_partition/clean_checkout.rst`) |
| Router clock, top, routed | as above | first pass: setup -1.136 ns at slow (926 endpoints), output hold -0.024 ns at typical. With the spine stage: not yet routed; global route estimate -0.774 ns at slow after repair (TNS -170 ns), hold met (commit 494da67) | first pass signoff (`runs/spike_router/signoff.rst`); `runs/spike_router/global_route_spine.rst` |
| Flat timing, top with four partitions | as above | first pass: setup -1.468 ns, hold -0.172 ns at slow | own check `flat-timing`, first pass |
| Throughput, sustained workload | 5.0 events per cycle, 590 M events/s | 5.000 events per cycle | bench run `workload`, commit c562b7c |
| Latency, uncontended, wait bound 0 | at most 9 cycles | 8 cycles; every pair to a link 8, every link to local 7 (all 20 pairs printed) | bench run `workload`, commit c562b7c |
| Credit loop | covered by `MERGE_DEPTH` 8 | 7 cycles to a link, 6 to local | bench run `disable`, `make model` |
| Cells, partition | about 16,000 | 16,578 at synthesis, 23,510 placed | `synth-partition`, partition signoff |
| Cells, top's own logic | about 16,000 | 17,574 logic cells at synthesis without buffers and ties (3,219 flops, 215 spine flops a partition) | `synth-top`, commit c562b7c |
| Outline (locked `die_area_um2`) | 6:1 strip, frozen at RTL freeze | 7,020 x 1,170 um (partition 1,536.96 x 780 um) | floorplan stages; partition signoff goals pass |
| Static IR drop | 1.5% a level, 3% in all | partition 0.06%; top first pass 2.82% (VDD). New grid on the first-pass layout: 0.116% VDD, 0.110% VSS, 0.175% with the partition | partition signoff; signoff `ir` on the previous layout with the grid rebuilt |
| Routing, antennas, LVS, DRC | clean | clean at both levels in the first pass; density rules not run | both signoff runs |
| Clock-pin slew at typical | at most 150 ps | partition 102 ps, top first pass 145 ps | both signoff runs |
| Slew, capacitance, fanout | Liberty's limits | partition clean; top first pass over on 135 pins (slew), 65 (capacitance), 2 clock roots (fanout 16) | first pass |
| Scan | eight equal chains a partition, nine in the block | 8 x 321 to 322 flops a partition; block chains 1,565 to 1,570 and 97 flops in the first pass | own check `scan-chains` |
| Four-state after reset | no control output unknown | partition passes; first pass top `scan_out[8]` unknown for 40 ns (P15, stitching fixed, not rebuilt) | own check `four-state` |
| Withdrawn 1024x64 macro | absent at every level | absent from both netlists and every DEF | `scripts/check_withdrawn_macro.py` |
| Coverage, mutants | 90% lines and branches; bars of the signoff configuration | 99.5% lines and branches; 28 of 30, 19 of 20 | bench with the spine stage, CI |
| Hand-off package | matches the signed-off database | check written (`scripts/check_handoff.py`), seen failing on a moved pin and a stale GDS; passes on the first-pass package against its run | `make handoff` |

## Status

Closed:
- specification (`doc/interface.rst`), plan (`doc/plan.rst`), review table,
  reference model and both Murphi models, all with the spine stage: latency
  and credit loop for each pair, wait states, reset minimum lengths;
- RTL of both levels, the partition unchanged since its signoff; the top with
  the spine stage (closure changes listed in the plan under RTL freeze);
- the testbench with the spine stage: 16 runs pass at the top, per-pair
  latencies, wait-state maxima, resets at the minimum length with an access in
  the first cycle; coverage and mutants above their bars;
- the partition's whole signoff run (SIGNOFF PASS), repeated from a clean
  checkout with the same figures;
- flow fixes at their causes: top placement by regions, the top's power grid
  feeding the rows under the partitions, extraction's corner factors (P19),
  the top's own wire table and repeater spacing, clock buffers split to
  fanout 8, clock gates balanced after the tree (P20), fanout trees for
  high-fanout nets (P21), typical corner repaired, routed repair in rounds on
  extracted wires, chains ending on flops with reset (P15);
- the hand-off check and block views with power pins.

Open (issue 8 is not resolved):
- the top with the spine stage is not routed: its global route estimate is
  -0.774 ns at slow (TNS -170 ns) after repair. Detailed routing waits for timing nearly met at global route.
  The local merge's slot-head-to-output-stage paths are the worst, with clock
  skew among the top's registers of 0.49 to 0.66 ns after gate balancing and
  single-strength gates on long choice wires; shift paths between partitions,
  which the flow times in the functional mode, come next (-0.85 ns). The constraints now hold every
  transition to 0.75 ns (commit 8246171): placement repair then met timing
  (+0.048 ns) and the route before repair improved to -2.143 ns, but setup
  repair after the route stopped on the router's error GRT-0228 (a usage of
  65535 on one gcell edge), so that run has no figure after repair;
- the top's whole signoff run, flat timing, four-state and scan on the final
  netlists, IR on the rebuilt layout: not run with the spine stage;
- `make signoff` end to end from a clean checkout with the spine stage: not
  run (the partition part was run from a clean checkout);
- the rest of the stages that both levels repeat (picture, the views' pin
  check, the routed repair's legalize block); the scan chain ends and the
  wire-table loop are in `flow/common`, and the partition rebuilt with them to
  an identical layout and identical views;
- the kit's density rules, at either level;
- the top's record in `runs/signoff.csv`, which waits for a whole run that
  passes.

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
