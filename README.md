# Bhujang-ER spike router

Bhujang-ER is the five-port address-event router of the wafer-scale neuromorphic
system, one in the digital strip of each reticle. It carries 32-bit spike events
between the four neighbor reticles (link0 to link3) and the reticle's own neuron
arrays (local), looks each event up in a 1,024-entry multicast table under
SEC-DED, steers it around dead reticles, and merges each output in timestamp
order. It is built on IHP SG13G2 at 118 MHz as four copies of one hardened
partition, `link_partition`, inside the top level `spike_router`, with ten
512x64 SRAMs (this memory release withdraws the 1024x64 macro).

![Placed spike_router with the spine stage: the partitions along the south edge, the local merge (west of the SRAMs), lookup (under them), AHB and crossing (east) and the four spine stages, each in its region (placement of commit c5efd27, third route)](runs/spike_router/spike_router_placed.png)

**Both levels pass their whole signoff runs, and flat timing across them
passes; the design is not yet released.** The partition gives SIGNOFF PASS, recorded in `runs/signoff.csv`,
and was rebuilt at commit c5efd27 to the same database. The top with the spine stage was
routed a third time with its local merge in the pop-last form (finding P24),
and then rebuilt from its clock tree with the tree balanced to the partitions'
mean register (P27) and a drive round that also buffers the partitions'
output nets: on that layout (flow of commit 3e74823) its whole signoff run
gives SIGNOFF PASS (setup +0.270 ns and hold +0.032 ns, every mode and
corner), recorded with `--record`, and flat timing of both levels passes in
both modes at slow and fast (`runs/spike_router/route_merge.rst`). Every own
check passes. `make signoff` has not been run end to end from a clean
checkout, so release 1.0 is not named.

## Targets and results

Figures name the run and the commit that made them. "Third route" is the top's
layout built by the flow of commit c5efd27 (pop-last local merge), whose whole
signoff run passed; "mean tree" is the layout of commit 3e74823 from the same
placement, with the tree balanced to the partitions' mean register, whose whole
signoff run passed and is the one recorded in `runs/signoff.csv`. "First pass" is the
top's routed layout and whole signoff run at commit 0a77d55, before the spine
stage.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Router clock, partition, routed | 8.474 ns, setup and hold at slow and fast, both modes | setup +0.053 ns, hold +0.035 ns (extracted, every mode and corner) | partition signoff, SIGNOFF PASS; repeated from a clean checkout of 9f187ae, same figures (`runs/link_partition/clean_checkout.rst`); rebuilt at c5efd27 to the same database, SIGNOFF PASS with every recorded figure equal (`runs/spike_router/route_merge.rst`) |
| Router clock, top, routed | as above | mean tree: setup +0.270 ns, hold +0.032 ns, every mode and corner, outputs included; SIGNOFF PASS. Third route: setup +0.194 ns, hold +0.031 ns, SIGNOFF PASS. Second route: setup -0.471 ns (local merge). First pass: setup -1.136 ns | top signoff runs on both layouts, the mean tree's recorded (`runs/spike_router/route_merge.rst`) |
| Flat timing, top with four partitions | as above | mean tree: every check met in both modes, setup +0.053 ns and hold +0.024 ns at slow, hold +0.013 ns at fast. Third route: hold -0.327 ns at slow (P27). First pass: setup -1.468 ns | own check `flat-timing`, mean tree |
| Throughput, sustained workload | 5.0 events per cycle, 590 M events/s | 5.000 events per cycle | bench run `workload`, commit c562b7c |
| Latency, uncontended, wait bound 0 | at most 9 cycles | 8 cycles; every pair to a link 8, every link to local 7 (all 20 pairs printed) | bench run `workload`, commit c562b7c |
| Credit loop | covered by `MERGE_DEPTH` 8 | 7 cycles to a link, 6 to local | bench run `disable`, `make model` |
| Cells, partition | about 16,000 | 16,578 at synthesis, 23,510 placed | `synth-partition`, partition signoff |
| Cells, top's own logic | about 16,000 | 18,404 logic cells at synthesis without buffers and ties (3,219 flops, 215 spine flops a partition; the pop-last local merge adds about 830), 30,531 placed on the mean tree (30,957 on the third route); 85,776 at both levels | top signoff, mean tree |
| Outline (locked `die_area_um2`) | 6:1 strip, frozen at RTL freeze | 7,020 x 1,170 um (partition 1,536.96 x 780 um) | floorplan stages; partition signoff goals pass |
| Static IR drop | 1.5% a level, 3% in all | partition 0.06%; top 0.099% (VDD) and 0.074% (VSS) on the mean tree (0.070% and 0.074% on the third route); both levels 0.157% | both signoff runs, own check `ir-sum`; top on the mean tree |
| Power at typical, sustained workload | reported, no limit | 55.7 mW for the block (top 22.3 mW, each partition 8.3 to 8.4 mW; clock 46%), an estimate without glitches; the top's signoff run reads 55.78 mW | `make power-split` on the final netlists of the third route (`doc/integration.rst`, Power); top signoff, third route |
| Routing, antennas, LVS, DRC | clean | clean at both levels; density rules not run at either level | both signoff runs; top on the third route |
| Clock-pin slew at typical | at most 150 ps | partition 102 ps; top 110 ps on the mean tree (107 ps on the third route) | both signoff runs; top on the mean tree |
| Slew, capacitance, fanout | Liberty's limits and 0.75 ns | clean at both levels | both signoff runs; top on the third route |
| Scan | eight equal chains a partition, nine in the block | 8 x 321 to 322 flops a partition; block chains of 1,674 to 1,679 flops (with the spine) and 97, each shifted end to end on the final netlists; the partitions' scan inputs feed only scan data pins under `scan_en` | own checks `scan-chains` and `scan-inputs`, third route |
| Four-state after reset | no control output unknown | passes at both levels on the final netlists (P15 closed) | own check `four-state`, third route |
| Withdrawn 1024x64 macro | absent at every level | absent from both netlists and every DEF | `scripts/check_withdrawn_macro.py` |
| Coverage, mutants | 90% lines and branches; bars of the signoff configuration | 99.5% lines and branches; top 28 of 30 and 19 of 20 in the recorded run (2 more proved equivalent), partition 28 of 30 and 19 of 20; the errors test now also catches the top's mutant 28, and the other survivors are argued equivalent in `runs/mutants.rst` | both signoff runs, third route; `--only bench,coverage,mutants` at both levels after the new check |
| Hand-off package | matches the signed-off database | check written (`scripts/check_handoff.py`), seen failing on a moved pin and a stale GDS; the package of the third route matches the database of its signoff run, which passed (15 checks) | `make handoff`, third route |
| Timing model against flat timing | optimistic by at most 50 ps | within 21 ps optimistic and 26 ps pessimistic at slow, 14 and 16 ps at typical, 9 and 10 ps at fast (was up to 442 ps, and 3.64 ns on `rst_router_n`) | `make timing-model`, third route (`doc/integration.rst`, Timing model) |

## Exit criteria

| Criterion of the specification | Evidence | Status |
|---|---|---|
| Every target met at both levels, on the new memory release | partition: SIGNOFF PASS; top: SIGNOFF PASS on the mean tree, both recorded in `runs/signoff.csv`; not yet from one clean-checkout `make signoff` | closed in the working build; the clean-checkout run is open |
| No netlist or DEF at any level instantiates the withdrawn 1024x64 macro | `scripts/check_withdrawn_macro.py` passes on both levels' synthesized and final netlists and final DEFs (third route) | closed |
| Sustained workload: uncontended latency at most 9 cycles | 8 cycles to a link and 7 to local for every pair (bench run `workload`, commit c562b7c) | closed |
| Sustained workload: one event per cycle per output | 5.000 events per cycle, 590 M events/s at 8.474 ns (bench run `workload`) | closed |
| Flat timing across the hierarchy, both modes, slow and fast | mean tree: all twelve checks met (own check `flat-timing`) | closed in the working build; the clean-checkout run is open |
| Hand-off package matches the signed-off database | `make handoff` on the third route: 15 checks pass against the database of its passing signoff run; the check fails on a moved pin and a stale GDS | closed in the working build; release 1.0 from a clean checkout is open |

## Status

Closed:
- specification (`doc/interface.rst`), plan (`doc/plan.rst`), review table,
  reference model and both Murphi models, all with the spine stage: latency
  and credit loop for each pair, wait states, reset minimum lengths;
- RTL of both levels, the partition's netlist unchanged since its signoff;
  the top with the spine stage and the pop-last local merge (closure changes
  listed in the plan under RTL freeze);
- the testbench with the spine stage: 16 runs pass at the top, per-pair
  latencies, wait-state maxima, resets at the minimum length with an access in
  the first cycle; coverage and mutants above their bars;
- the partition's whole signoff run (SIGNOFF PASS), repeated from a clean
  checkout and rebuilt again at c5efd27, each time with the same figures;
- the top's whole signoff run (SIGNOFF PASS) on the third route and on the
  mean tree, the latter recorded: setup +0.270 ns and hold +0.032 ns in
  every mode and corner, slew, capacitance, fanout, clock-pin slew, antennas,
  static drop, DRC, LVS and routing clean;
- the local merge's loop through the pop decision (P24): the pop-last slot
  took global route after repair from -0.907 to -0.029 ns;
- the scan hops between partitions (P25): their functional setup is left to
  the shift mode, with the partitions' scan inputs proved to feed only scan
  data pins under `scan_en` (own check `scan-inputs`);
- the partition floorplan holds the frozen outline (P28);
- the top's timing model within 26 ps of flat timing at every corner;
- flow fixes at their causes: top placement by regions, the top's power grid
  feeding the rows under the partitions, the extraction's corner factors
  (P19), the top's own wire table and repeater spacing, clock buffers split
  to fanout 8, clock gates balanced after the tree (P20), fanout trees for
  high-fanout nets (P21), typical corner repaired, repair after global route
  in two incremental sessions (P22), chains ending on flops with reset (P15),
  routed repair reading its constraints after the extraction (P26);
- flat timing across both levels (P27): with the top's tree balanced to the
  partitions' mean register, all twelve checks pass on the mean tree;
- own checks on the mean tree: all nine pass, flat timing included;
- the hand-off package of the third route matches its signed-off database
  (`make handoff`, 15 checks).

Open:
- the partition's views assume an ideal clock edge at `clk_router` (P29);
- global route's estimate reads 0.27 to 0.50 ns worse than extraction on the
  ten worst endpoints (P23);
- `make signoff` end to end from a clean checkout with the spine stage, and
  release 1.0 from it: not run;
- remaining repeated code: the picture scripts, the views' pin check (now in
  `flow/spike_router/abstract.tcl` and the partition's `final_views.tcl`),
  the routed repair's legalize block, and the header of
  `flow/common/sta_stage.mk`, which repeats `stage.mk`'s; moving them changes
  every stage's inputs, so they wait for the next full rebuild;
- the kit's density rules, at either level; the GDS is not filled.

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
| `make -f scripts/checks.mk timing-model` | the block's Liberty arcs against flat timing of both levels, at each corner |
| `tests/merge_slot_compare/run.sh` | the merge slot before and after its closure change, side by side on random traffic (`--self-test` plants two faults) |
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
