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
`runs/signoff.csv`, and was repeated on the present testbench with the same
figures. The top with the spine stage has been routed a second time without
the flow's bound on the scan hops (finding P25), with routed repair rounds that
resize cells, buffer the partitions' scan outputs at their pins and then mend
drive (flow of commit 055b957). Of its whole signoff run's checks only setup
misses: -0.471 ns at slow in the local merge, where a slot's store gate is
clocked 1.46 ns before the registers that launch its enable (P24). The run's
electrical and clocks groups failed only on two pending rows that the drive
round had made stale; both groups pass in a later run of their own. Hold is met
everywhere, the output ports included (P26), and slew, clock-pin slew,
antennas, DRC, LVS and IR pass. Flat timing fails on input hold at the local
port, because the top's tree is balanced to the partitions' latest register
rather than their mean (P27). Every open item stands in `signoff/pending` with
its figure.

## Targets and results

Figures name the run and the commit that made them. "First pass" is the top's
routed layout and whole signoff run at commit 0a77d55, before the spine stage.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Router clock, partition, routed | 8.474 ns, setup and hold at slow and fast, both modes | setup +0.053 ns, hold +0.035 ns (extracted, every mode and corner) | partition signoff, SIGNOFF PASS; repeated from a clean checkout of 9f187ae, same figures (`runs/link_partition/clean_checkout.rst`); repeated and recorded after the spine stage's RTL change (`runs/signoff.csv`) |
| Router clock, top, routed | as above | spine stage, second route: setup -0.471 ns at slow (452 endpoints, TNS -51.6 ns, the local merge's store gate enable and held entries); hold met in every mode and corner, outputs included. First route: setup -0.923 ns. First pass: setup -1.136 ns | top signoff run on the layout of 055b957 (`runs/spike_router/route_sizing.rst`) |
| Flat timing, top with four partitions | as above | spine stage, second route: func setup -0.471 ns at slow (as signoff), hold -0.342 ns at slow and -0.147 ns at fast at the local port (P27); shift setup +6.066 ns. First pass: setup -1.468 ns | own check `flat-timing`, layout of 055b957 (the same on the sizing round's layout) |
| Throughput, sustained workload | 5.0 events per cycle, 590 M events/s | 5.000 events per cycle | bench run `workload`, commit c562b7c |
| Latency, uncontended, wait bound 0 | at most 9 cycles | 8 cycles; every pair to a link 8, every link to local 7 (all 20 pairs printed) | bench run `workload`, commit c562b7c |
| Credit loop | covered by `MERGE_DEPTH` 8 | 7 cycles to a link, 6 to local | bench run `disable`, `make model` |
| Cells, partition | about 16,000 | 16,578 at synthesis, 23,510 placed | `synth-partition`, partition signoff |
| Cells, top's own logic | about 16,000 | 17,574 logic cells at synthesis without buffers and ties (3,219 flops, 215 spine flops a partition) | `synth-top`, commit c562b7c |
| Outline (locked `die_area_um2`) | 6:1 strip, frozen at RTL freeze | 7,020 x 1,170 um (partition 1,536.96 x 780 um) | floorplan stages; partition signoff goals pass |
| Static IR drop | 1.5% a level, 3% in all | partition 0.06%; top 0.095% (VDD) and 0.111% (VSS); both levels 0.169% | both signoff runs, own check `ir-sum`; top on the layout of 055b957 |
| Power at typical, sustained workload | reported, no limit | 55.2 mW for the block (top 21.8 mW, each partition 8.3 to 8.4 mW; clock 47%), an estimate without glitches | `make power-split` on the final netlists of 055b957 (`doc/integration.rst`, Power) |
| Routing, antennas, LVS, DRC | clean | clean at both levels; density rules not run at either level | both signoff runs; top on the layout of 055b957 |
| Clock-pin slew at typical | at most 150 ps | partition 102 ps; top within the limit after the drive round (161 ps before it) | both signoff runs; top on the layout of 055b957 |
| Slew, capacitance, fanout | Liberty's limits and 0.75 ns | clean at both levels (two top nets 5 ps over 0.75 ns before the drive round) | both signoff runs; top on the layout of 055b957 |
| Scan | eight equal chains a partition, nine in the block | 8 x 321 to 322 flops a partition; block chains of 1,674 to 1,679 flops (with the spine) and 97, each shifted end to end on the final netlists | own check `scan-chains`, layout of the sizing round of 055b957 |
| Four-state after reset | no control output unknown | passes at both levels on the final netlists (P15 closed) | own check `four-state`, layout of the sizing round of 055b957 |
| Withdrawn 1024x64 macro | absent at every level | absent from both netlists and every DEF | `scripts/check_withdrawn_macro.py` |
| Coverage, mutants | 90% lines and branches; bars of the signoff configuration | 99.5% lines and branches; top 29 of 30 and 19 of 20, partition 28 of 30 and 19 of 20; of the seven survivors at both levels two are now caught and five are equivalent (`runs/mutants.rst`) | bench of 0ca2a79, both signoff runs |
| Hand-off package | matches the signed-off database | check written (`scripts/check_handoff.py`), seen failing on a moved pin and a stale GDS; the package of 055b957 matches its signoff run's database (15 checks), whose verdict is FAIL | `make handoff` |

## Exit criteria

| Criterion of the specification | Evidence | Status |
|---|---|---|
| Every target met at both levels, on the new memory release | partition: SIGNOFF PASS; top: setup -0.471 ns at slow, every other timing, electrical and physical check passes, see above | open at the top |
| No netlist or DEF at any level instantiates the withdrawn 1024x64 macro | `scripts/check_withdrawn_macro.py` passes on both levels' synthesized and final netlists and final DEFs (top layout of 055b957) | closed |
| Sustained workload: uncontended latency at most 9 cycles | 8 cycles to a link and 7 to local for every pair (bench run `workload`, commit c562b7c) | closed |
| Sustained workload: one event per cycle per output | 5.000 events per cycle, 590 M events/s at 8.474 ns (bench run `workload`) | closed |
| Flat timing across the hierarchy, both modes, slow and fast | func setup -0.471 ns, hold -0.342 ns at slow and -0.147 ns at fast (own check `flat-timing`, layout of 055b957) | open |
| Hand-off package matches the signed-off database | the match check exists and fails on a moved pin and a stale GDS; the package of 055b957 matches its run's database, but that run is not signed off | open |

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
  feeding the rows under the partitions (top drop now 0.095% and 0.111%), the
  extraction's corner factors (P19), the top's own wire table and repeater
  spacing, clock buffers split to fanout 8, clock gates balanced after the
  tree (P20), fanout trees for high-fanout nets (P21), typical corner
  repaired, repair after global route in two incremental sessions (P22),
  chains ending on flops with reset (P15);
- at the routed top with the spine stage: hold in every mode and corner,
  outputs included, since the routed repair reads its constraints after the
  extraction as signoff does (P26); slew, capacitance, fanout and clock-pin
  slew clean after the drive round; no antenna miss; static drop within its
  limit; four-state and the nine scan chains passing on the final netlists;
  equivalence, LVS, DRC and routing clean;
- the scan hops' setup from -0.446 to -0.081 ns with a buffer beside each
  failing partition scan output (P25);
- the seven mutation survivors of both levels: two caught by stronger
  checks, five shown equivalent (`runs/mutants.rst`);
- shared flow stages in `flow/common`: scan replacement, chain ends and the
  wire-table loop, each rebuilt to byte-identical databases;
- the hand-off check and block views with power pins.

Open (issues 8 and 9 are not resolved):
- top setup: -0.471 ns at slow in the functional mode, all in the local merge.
  A slot's store gate drives its whole held array through buffers of at most
  eight sinks, so it is clocked 1.46 ns before the registers that launch its
  7.4 ns enable, and the held entries miss by 0.36 ns on the loop through the
  pop decision (P24). Resizing and pin buffers do not reach it; the cause is
  in `rtl/merge_slot.sv` (split the store gate per entry, or decide pop a cycle
  ahead), which the signed-off partition shares;
- the worst scan hop between partitions at -0.081 ns after the pin buffers (P25);
- flat timing (R15): input hold at the local port, -0.342 ns at slow and
  -0.147 ns at fast, because the top's tree is balanced to the partitions'
  latest register, 0.63 ns (slow) after their mean, so flat timing's port
  budgets count from an edge about 0.9 ns before the top's mean at slow (P27).
  The fix, a copy of the views with the mean register's insertion for the
  clock tree stage, is written but not yet used: a trial moved the top's
  registers 0.646 ns earlier at slow and read -0.923 ns at global route, and
  was not routed through;
- the block's timing model (issue 9): against flat timing it is optimistic
  by up to 442 ps at slow (link3_tx_data), about 7% of each arc, since the
  views carry no derate; without derates by up to 208 ps on u_link3's ports,
  where the model places the partitions' clock early; its arc on
  rst_router_n by 3.64 ns (`make timing-model`, layout of 055b957). The
  partition's views are written with the scan enable free;
- global route's estimate reads 0.45 to 0.56 ns worse than extraction on the
  ten worst endpoints (P23), while it read the scan hops as met that the
  extraction then found missing by 0.446 ns;
- `make signoff` end to end from a clean checkout with the spine stage: not
  run (the partition part was run from a clean checkout);
- the hand-off package from a signed-off database and release 1.0 (issue 9);
- remaining repeated stages (the picture scripts, the views' pin check, the
  routed repair's legalize block), since moving the partition's copies
  rebuilds the signed-off partition;
- the kit's density rules, at either level; the GDS is not filled;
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
