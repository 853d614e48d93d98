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
top with the spine stage is now routed (flow of commit fc727db), and its whole
signoff run fails four checks: setup (-0.923 ns at slow, worst on the scan
hops between partitions, finding P25), output hold on link3's data ports
(-0.158 ns at slow), one net over the antenna ratio and one clock pin over
150 ps at typical. The levels check also asked for the partition's run to be
repeated after the spine stage's RTL change, which was done. Every open item
stands in `signoff/pending` with its figure. From commit 5404829 on, the flow
no longer bounds the scan hops (the fix of P25), so `make` rebuilds the top
from placement.

## Targets and results

Figures name the run and the commit that made them. "First pass" is the top's
routed layout and whole signoff run at commit 0a77d55, before the spine stage.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Router clock, partition, routed | 8.474 ns, setup and hold at slow and fast, both modes | setup +0.053 ns, hold +0.035 ns (extracted, every mode and corner) | partition signoff, SIGNOFF PASS; repeated from a clean checkout of 9f187ae, same figures (`runs/link_partition/clean_checkout.rst`); repeated and recorded after the spine stage's RTL change (`runs/signoff.csv`) |
| Router clock, top, routed | as above | spine stage: setup -0.923 ns at slow (633 endpoints, TNS -118.4 ns; the scan hops between partitions, P25, then the local merge at about -0.52 ns); output hold -0.158 ns at slow on link3_tx_data; hold inside met (+0.026 ns at fast). First pass: setup -1.136 ns | top signoff run on the layout of fc727db (`runs/spike_router/route_spine.rst`) |
| Flat timing, top with four partitions | as above | spine stage: func setup -1.119 ns at slow (scan hops, P25), hold -0.185 ns at slow and -0.090 ns at fast; shift setup +6.044 ns. First pass: setup -1.468 ns | own check `flat-timing`, layout of fc727db |
| Throughput, sustained workload | 5.0 events per cycle, 590 M events/s | 5.000 events per cycle | bench run `workload`, commit c562b7c |
| Latency, uncontended, wait bound 0 | at most 9 cycles | 8 cycles; every pair to a link 8, every link to local 7 (all 20 pairs printed) | bench run `workload`, commit c562b7c |
| Credit loop | covered by `MERGE_DEPTH` 8 | 7 cycles to a link, 6 to local | bench run `disable`, `make model` |
| Cells, partition | about 16,000 | 16,578 at synthesis, 23,510 placed | `synth-partition`, partition signoff |
| Cells, top's own logic | about 16,000 | 17,574 logic cells at synthesis without buffers and ties (3,219 flops, 215 spine flops a partition) | `synth-top`, commit c562b7c |
| Outline (locked `die_area_um2`) | 6:1 strip, frozen at RTL freeze | 7,020 x 1,170 um (partition 1,536.96 x 780 um) | floorplan stages; partition signoff goals pass |
| Static IR drop | 1.5% a level, 3% in all | partition 0.06%; top 0.08% (VDD) and 0.11% (VSS); both levels 0.169% | both signoff runs, own check `ir-sum`; top on the layout of fc727db |
| Routing, antennas, LVS, DRC | clean | partition clean; top routing, LVS and DRC clean, one net over the antenna ratio (239 against 200); density rules not run at either level | both signoff runs; top on the layout of fc727db |
| Clock-pin slew at typical | at most 150 ps | partition 102 ps; top 174 ps on one pin (u_local_lookup's bank_read[1]) | both signoff runs |
| Slew, capacitance, fanout | Liberty's limits | clean at both levels | both signoff runs; top on the layout of fc727db |
| Scan | eight equal chains a partition, nine in the block | 8 x 321 to 322 flops a partition; block chains of 1,674 to 1,679 flops (with the spine) and 97, each shifted end to end on the final netlists | own check `scan-chains`, layout of fc727db |
| Four-state after reset | no control output unknown | passes at both levels on the final netlists (P15 closed) | own check `four-state`, layout of fc727db |
| Withdrawn 1024x64 macro | absent at every level | absent from both netlists and every DEF | `scripts/check_withdrawn_macro.py` |
| Coverage, mutants | 90% lines and branches; bars of the signoff configuration | 99.5% lines and branches; 28 of 30, 19 of 20 | bench with the spine stage, CI |
| Hand-off package | matches the signed-off database | check written (`scripts/check_handoff.py`), seen failing on a moved pin and a stale GDS; passes on the first-pass package against its run | `make handoff` |

## Exit criteria

| Criterion of the specification | Evidence | Status |
|---|---|---|
| Every target met at both levels, on the new memory release | partition: SIGNOFF PASS; top: four groups fail (setup, output hold, one antenna net, one clock pin), see above | open at the top |
| No netlist or DEF at any level instantiates the withdrawn 1024x64 macro | `scripts/check_withdrawn_macro.py` passes on both levels' synthesized and final netlists and final DEFs (top layout of fc727db) | closed |
| Sustained workload: uncontended latency at most 9 cycles | 8 cycles to a link and 7 to local for every pair (bench run `workload`, commit c562b7c) | closed |
| Sustained workload: one event per cycle per output | 5.000 events per cycle, 590 M events/s at 8.474 ns (bench run `workload`) | closed |
| Flat timing across the hierarchy, both modes, slow and fast | func setup -1.119 ns, hold -0.185 ns at slow (own check `flat-timing`, layout of fc727db) | open |
| Hand-off package matches the signed-off database | the match check exists and fails on a moved pin and a stale GDS; no top is signed off, so no package matches one | open |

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
  feeding the rows under the partitions (top drop now 0.08% and 0.11%), the
  extraction's corner factors (P19), the top's own wire table and repeater
  spacing, clock buffers split to fanout 8, clock gates balanced after the
  tree (P20), fanout trees for high-fanout nets (P21), typical corner
  repaired, repair after global route in two incremental sessions (P22),
  chains ending on flops with reset (P15);
- at the routed top with the spine stage: slew, capacitance and fanout
  clean, static drop within its limit, four-state and the nine scan chains
  passing on the final netlists, equivalence, LVS and routing clean;
- shared flow stages in `flow/common`: scan replacement, chain ends and the
  wire-table loop, each rebuilt to byte-identical databases;
- the hand-off check and block views with power pins.

Open (issues 8 and 9 are not resolved):
- top setup: -0.923 ns at slow in the functional mode, on the scan hops
  between partitions. The scan flops' checks at their scan inputs hold in
  every mode, so the hops must meet the functional half cycle, but the flow
  had bounded them as shift-only (P25). The bound is removed after the run,
  so the next run from placement repairs them. Next come the local merge's
  held entries (about -0.52 ns in the flow's extraction), where gated and
  ungated registers share no clock cell because the tree builder hangs the
  gates on the partitions' branch (P24);
- top output hold on link3's data ports (-0.158 ns at slow, 11 ports): signoff
  takes the top registers' mean clock 0.19 ns later than the flow did;
- one net over the antenna ratio (239 against 200) and one clock pin at
  174 ps against 150 ps at typical;
- flat timing (R15): the scan hops as above, and hold -0.185 ns at slow where
  the partitions' views read a partition output's hold up to 0.2 ns better
  than flat timing;
- the partition's views: written with the scan enable free, and without the
  5% derate, so they are optimistic against flat timing by about 5% of each
  arc (`make timing-model`, first pass); fixing either rebuilds the top;
- the routed setup repair made the layout worse once its changes were routed
  (-0.523 to -0.830 ns), so only a hold round runs; global route's estimate
  reads 0.45 to 0.56 ns worse than extraction on the ten worst endpoints
  (P23);
- `make signoff` end to end from a clean checkout with the spine stage: not
  run this session (the partition part was run from a clean checkout);
- the hand-off package from a signed-off database, the timing-model fix and
  release 1.0 (issue 9); the block power estimate and the model comparison
  exist only for the first pass;
- remaining repeated stages (the picture scripts, the views' pin check, the routed repair's legalize block);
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
