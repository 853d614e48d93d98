# Bhujang-ER spike router

Bhujang-ER is the five-port address-event router of the wafer-scale neuromorphic
system, one in the digital strip of each reticle. It carries 32-bit spike events
between the four neighbor reticles (link0 to link3) and the reticle's own neuron
arrays (local), looks each event up in a 1,024-entry multicast table under
SEC-DED, steers it around dead reticles, and merges each output in timestamp
order. It is built on IHP SG13G2 at 118 MHz as four copies of one hardened
partition, `link_partition`, inside the top level `spike_router`, with ten
512x64 SRAMs (this memory release withdraws the 1024x64 macro).

![Placed spike_router with the spine stage: the partitions along the south edge, the local merge (west of the SRAMs), lookup (under them), AHB and crossing (east) and the four spine stages, each in its region (placement of release 1.2)](runs/spike_router/spike_router_placed.png)

**The last finished layout is release 1.3** (record commit b200487, tag
`v1.3`, built from ef6dca9), and **it holds the AHB slave's fault** that
release 1.4 mends: around a fabric reset its slave ends transfers OKAY
without doing them. An access in the first cycle after a fabric reset, or
one that a fabric reset cuts, ends OKAY with read data 0 or with the write
not done, and HREADYOUT is low throughout the reset
(`runs/spike_router/ahb_fabric_reset.rst`). No signed-off layout holds the
mended slave yet.

**Release 1.4**, in work, is a new layout of release 1.3's function with the
AHB slave mended and the constraints and hand-off views corrected, on top of
the power work begun for it. **Release 1.4's top is not signed off**; the
tables further below give release 1.3's figures unless a row names release
1.4. Release 1.4 changes, against release 1.3:

- the AHB slave: every address phase that HSEL and HREADY offer is performed
  or answered with ERROR, also in and around a fabric reset; HREADYOUT is
  high in reset except while the slave holds a data phase; the slave takes
  `rst_fabric_n` through a synchronizer of its own and has no asynchronous
  reset (`doc/interface.rst`, Resets and Transfers; review P31). The bench's
  new tests fail on release 1.3's slave (41 and 26 failing lines) and pass
  on the mended one (`runs/spike_router/ahb_fabric_reset.rst`);
- constraints: the partitions hold every transition to 0.75 ns in both
  modes, as the top does (P33); `scan_en` is timed in the shift mode at both
  levels, 10 ns from the tester at the top, counted from the router clock's
  shift edge (P40), and 16 ns at the partition's pin (`doc/integration.rst`,
  Scan; P34); the merge slot's overflow assertion
  is back, off until the first reset has acted (P35);
- the hand-off SDC is plain SDC written by OpenSTA from the final database,
  and `make handoff` reads it in a clean session and compares its port
  delays with the budgets (P32);
- the power work, from where release 1.3's power goes
  (`runs/power_release_1_3.rst`, `make power-report`), global route's wire
  tables fitted to release 1.2's extraction (`runs/*/estimate_calibration.rst`)
  and a tree-stage power estimate (`runs/power_estimate.rst`): clock gates on every ungated group of eight or more flops
  that holds in most cycles, 5 more a partition and 32 more at the top,
  proved equivalent to release 1.3 module by module
  (`runs/clock_gates_release_1_4.rst`); the partition's clock buffers sized
  by level and stepped up where a trial global route slows them
  (`runs/link_partition/route_clock_detours.rst`); the top's tree keeps the
  builder's cells, since sized by level it missed setup and hold by 1.28 and
  0.70 ns once routed (P37);
- flow fixes found on the way, each in `runs/release_1_4_layout.rst`: a
  third routed repair round in the partition, `scan_en`'s flow delays held to
  their own clock's registers (P36), the memories clocked 1.1 ns ahead of the
  top's registers (P38), a global route that routes again when the
  antenna round leaves none, and the partitions' row closed to the top's
  north-south wires, down whose channels global route had sent 39 nets of
  the local lookup, the merge and the clock tree, 1.6 mm along the die's
  south edge each (P39, `runs/spike_router/route_row_detours.rst`); the
  top's first routed round no longer sizes cells down; two finishing routed
  rounds at the top: clock buffers beside register pins over 140 ps, nets
  over the slew limit split halfway, faster cells for global route's hold
  cells on failing paths, useful skew at clock gates, and sizing (P42,
  `runs/spike_router/route_finish.rst`); the router reset's test-mode
  bypass listed as a shift-mode crossing (P41); the partition's views with
  the clock pin's edge of release 1.4's pin load (P44), the top's views
  written whole before the reports read them (P45), the flow's hold margin
  on the top's inputs (P46), and a last routed round judged on the route's
  own extraction.

Where release 1.4's layout stands (commits and figures in
`runs/release_1_4_layout.rst`):

- **the layout is being built again** from an empty build folder, on the
  flow of 861d505 (the commits after it change records only). Against the earlier release 1.4
  layouts it changes: the partition's views take the clock pin's edge of
  release 1.4's pin load (P44), the top's flow repairs every data input's
  hold 0.1 ns beyond its budget (P46), the top's views are written whole
  before the reports read them (P45), the round on the route's own
  extraction (`5_7_eco`, `flow/spike_router/eco_routed.tcl`) runs after the
  two finishing rounds and the final stage reads its database, and global
  route's setup repair removes no buffer, since its buffer removal stopped
  the stage on a wrapped edge usage (GRT-0229). The partition repeated the
  recorded figures of its third routed round (setup +0.137 ns, hold
  +0.037 ns at fast); the top, routed and extracted at -1.643 ns,
  read -0.432 ns at slow (TNS -51.2 ns) and hold +0.031 ns at fast after its
  first routed round, and its build had reached the drive round, the second
  of the five routed rounds. **No signoff run,
  own check, report or hand-off has run on this layout yet.**
- the earlier layouts of release 1.4, whose build folders are gone: 7d93a1a's
  (top setup -0.446 ns, its signoff DRC and LVS passed; the seam fill faults
  of P43 in its GDS), and the one built again from 629776e's flow with the
  seam fill (top setup -0.107 ns, 35 endpoints in the local merge's slot 3;
  the seam check passed; the partition's whole signoff run SIGNOFF PASS; the
  top's LVS alone passed; the top's signoff DRC never read);
- fill at the seams (P43, `runs/spike_router/seam_drc.rst`): the top's GDS
  of 629776e breaks the kit's M2Fil.c, M3Fil.c and M4Fil.c rules at the
  `u_link1` and `u_link2` corner, where the top routes inside the strips
  that the partition's abstract leaves open and the partition's fill, drawn
  before the top held it, lay under the top's wires; the top's signoff DRC
  takes each partition as a macro and did not see it. The partition's fill
  reads the top's final DEF and keeps each layer's rule spacing from the
  top's metal inside its outline (3095050), and the own check `seam-drc`
  (10 own checks now) runs the kit's `ihp-sg13g2.drc` and
  `sg13g2_maximal.drc` on windows round every partition outline of the
  top's filled GDS (9f9fb49);
- the top's routed rounds have not repeated their figures from build to
  build (`runs/spike_router/route_finish.rst`): built again from 629776e's
  flow, the first finishing round read -0.343 ns against the recorded
  -0.285 ns, and the second -0.107 ns against -0.446 ns; the second
  finishing round judges its sizing in a session whose timing, after its
  swaps of clock drivers, is not the layout's.

| Release | Change | Record commit (tag) | Built from | Manifest |
|---|---|---|---|---|
| 1.0 | first release | 131fd30 (`v1.0`) | 692d5ed | none |
| 1.1 | views with the clock-pin buffer's edge | 42e8326 (`v1.1`) | 1c8e3e5 | none |
| 1.2 | spare cells, metal fill, antenna areas | 378a750 (`v1.2`) | 81e808e | `eco/release_1_2.sha256` |
| 1.3 | ECC_STATUS holds the first double error, in metal | b200487 (`v1.3`) | ef6dca9 | `eco/release_1_3.sha256` |
| 1.4 | AHB slave through a fabric reset, constraints, plain hand-off SDC, clock gates | not yet released | | |

Each earlier release builds from its record commit with that commit's own
`make signoff` in a clean checkout with an empty build folder (about three
hours), as its run did. For releases 1.2 and 1.3, compare the result with the
tape-out manifest from this tree:

    git clone <repository> r13 && cd r13 && git checkout b200487
    make signoff THREADS=8
    python3 <this tree>/scripts/check_manifest.py <this tree>/eco/release_1_3.sha256 --root .

**Release 1.3**, the current release, makes ECC_STATUS hold the index of the
first double error, where release 1.2 held the last one (`doc/interface.rst`,
Changes), as a metal-only change on release 1.2's tape-out database. One
spare AND-OR a level takes the new term on the status register's clock-gate
enable, five nets a level are routed again on Metal2 and Metal3, and no cell
is added, removed, resized or moved. Five masks change at both levels (Metal1,
Via1, Metal2, Via2, Metal3); every base layer and every layer from Via3 up,
fill included, is as released. It is the build that `make signoff` made from
a clean checkout of commit ef6dca9 with an empty build folder
(`runs/spike_router/clean_checkout.rst`): release 1.2 rebuilt from the tree
and equal to its manifest (8 of 8 files), the patch applied to it, and **both
levels SIGNOFF PASS with the change** and the kit's density rules, recorded as
`link_partition-eco` and `spike_router-eco`: partition setup +0.141 ns and
hold +0.048 ns, top setup +0.226 ns and hold +0.031 ns. Flat timing passes all
twelve checks, all nine own checks and the GDS XOR of both levels pass, and
the hand-off package passes its 17 checks. The tag `v1.3` (commit b200487) marks the commit
that records the run; its outputs equal those of the trial in the working
build byte for byte (`runs/release_1_3.rst`).

**Release 1.2**, the tape-out database that release 1.3 patches, is the build that `make signoff`
made from a clean checkout with an empty build folder
(`runs/spike_router/clean_checkout.rst`). The clone was made at commit
a80a456 and moved to 81e808e during the run, before any fill stage, which
changed only the fill script's clean-up of unused fill cells; the tag
`v1.2` (commit 378a750) marks the commit that records the run. **Both levels give SIGNOFF
PASS with the kit's density rules** and their recorded figures: partition
setup +0.141 ns and hold +0.048 ns, top setup
+0.226 ns and hold +0.030 ns. Flat timing passes all twelve
checks, all nine own checks pass, and `make handoff` passes its 17 checks,
the antenna areas of both abstracts among them. Over release 1.1 it adds spare
cells at both levels, metal fill of every layer that the density rules
cover, antenna areas on every abstract pin, and records of the worst paths
and of timing with the fill. Fill, which signoff's extraction does not read,
costs at most 0.035 ns of setup and 0.013 ns of hold at either level when it
is tied to ground (`runs/fill_timing.rst`). Both final DEFs equal those of the
trial in the working build (`runs/spare_cells.rst`).

**Release 1.1** is the build that `make signoff` made from a clean checkout
with an empty build folder (`runs/spike_router/clean_checkout.rst`); the tag
`v1.1` (commit 42e8326) marks the commit that records the run. Both levels give SIGNOFF PASS
with their recorded figures, flat timing across both levels passes all
twelve checks, all nine own checks pass, and `make handoff` passes its 15
checks. It has no spare cells, its GDS is not filled, and its abstracts carry
no antenna areas.

![Routed spike_router of release 1.2: the wire band over the partitions, and the top's logic along the north edge](runs/spike_router/spike_router.png)

The partition's routed layout is in `runs/link_partition/link_partition.png`.
Release 1.3's patch at each level, boxed on the routed layout and drawn alone,
is in `runs/link_partition/link_partition_release_1_3*.png` and
`runs/spike_router/spike_router_release_1_3*.png`.

## Targets and results

Figures come from release 1.3's clean run (flow of ef6dca9) unless the row
names another run; where release 1.3 left a figure as release 1.2 gave it,
the row says so. Earlier layouts, kept for comparison: release 1.0 (flow of
692d5ed, views with an ideal clock edge), "mean tree" (flow of 3e74823,
without the clock-pin buffers), "third route" (c5efd27), and "first pass"
(0a77d55, before the spine stage). The reports outside signoff (timing
model, power split, clock edge, strict antennas) were made on release 1.1's
layouts and then on release 1.3's; none was run on release 1.2's.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Router clock, partition, routed | 8.474 ns, setup and hold at slow and fast, both modes | setup +0.141 ns, hold +0.048 ns (extracted, every mode and corner), as in release 1.2. Release 1.1: setup +0.053 ns, hold +0.035 ns | partition signoff of release 1.3 (`link_partition-eco`), SIGNOFF PASS, recorded (`runs/signoff.csv`) |
| Router clock, top, routed | as above | setup +0.226 ns, hold +0.031 ns, every mode and corner, outputs included. Release 1.2: hold +0.030 ns. Release 1.1: setup +0.172 ns, hold +0.019 ns. First pass: setup -1.136 ns | top signoff of release 1.3 (`spike_router-eco`), SIGNOFF PASS, recorded (`runs/signoff.csv`) |
| Flat timing, top with four partitions | as above | every check met in both modes: setup +0.141 ns (the partition's own worst path) and hold +0.031 ns at slow, hold +0.032 ns at fast. Release 1.2: hold +0.030 ns at slow. Release 1.1: setup +0.053 ns, hold +0.018 ns at fast. Third route: hold -0.327 ns at slow (P27) | own check `flat-timing` |
| Throughput, sustained workload | 5.0 events per cycle, 590 M events/s | 5.000 events per cycle | bench run `workload`, commit c562b7c, and both signoff runs' bench |
| Latency, uncontended, wait bound 0 | at most 9 cycles | 8 cycles; every pair to a link 8, every link to local 7 (all 20 pairs printed) | bench run `workload`, commit c562b7c, and both signoff runs' bench |
| Credit loop | covered by `MERGE_DEPTH` 8 | 7 cycles to a link, 6 to local | bench run `disable`, `make model` |
| Cells, partition | about 16,000 | 16,578 at synthesis, 23,753 placed, of which 224 are spares | partition signoff |
| Cells, top's own logic | about 16,000 | 18,404 logic cells at synthesis without buffers and ties (3,219 flops, 215 spine flops a partition; the pop-last local merge adds about 830), 30,923 placed, of which 350 are spares; 85,776 at both levels (signoff's count of all levels) | top signoff |
| Outline (locked `die_area_um2`) | 6:1 strip, frozen at RTL freeze | 7,020 x 1,170 um (partition 1,536.96 x 780 um) | floorplan stages; both signoff runs' goals |
| Static IR drop | 1.5% a level, 3% in all | partition 0.070%; top 0.072%; both levels 0.142% | both signoff runs, own check `ir-sum` |
| Power at typical, sustained workload | reported, no limit | 56.05 mW in the top's signoff run (each partition 8.509 mW in its own), an estimate without glitches; by level and group 55.94 mW (top 21.99 mW, each partition 8.46 to 8.52 mW, clock 45%). Release 1.1: 55.05 mW (top 21.66 mW, clock 46%) | top signoff; `make power-split` on release 1.3 (`make eco-reports`; `doc/integration.rst`, Power) |
| Routing, antennas, LVS, DRC | clean | clean at both levels, DRC with the kit's density rules. The kit's antenna deck made strict (no gate counted as protected) finds one gate over on release 1.3, at ratio 200.4 against 200: an input of `_17917_`, a release 1.2 cell in the local region 1.5 mm from the patch (release 1.1: no gate at its limit) | both signoff runs; `make antenna-strict` on release 1.3 (`runs/spike_router/antenna_strict.rst`) |
| Clock-pin slew at typical | at most 150 ps | partition 126 ps; top 115 ps | both signoff runs |
| Slew, capacitance, fanout | Liberty's limits and 0.75 ns | clean at both levels | both signoff runs |
| Scan | eight equal chains a partition, nine in the block | 8 x 321 to 322 flops a partition; block chains of 1,674 to 1,679 flops (with the spine) and 97, each shifted end to end on the final netlists; the partitions' scan inputs feed only scan data pins under `scan_en` | own checks `scan-chains` and `scan-inputs` |
| Four-state after reset | no control output unknown | passes at both levels on the final netlists (P15 closed) | own check `four-state` |
| Withdrawn 1024x64 macro | absent at every level | absent from both netlists and every DEF | `scripts/check_withdrawn_macro.py`, both levels' final stage |
| Coverage, mutants | 90% lines and branches; bars of the signoff configuration | top 99.5% of lines and branches, partition 100%; top 29 of 30 and 19 of 20 mutants caught (2 more proved equivalent), partition 28 of 30 and 19 of 20 (1 more proved equivalent); the survivors are argued equivalent in `runs/mutants.rst` | both signoff runs |
| Hand-off package | matches the signed-off database | 17 checks pass on release 1.3: the GDS is the one the passing signoff run read, and LEF (with its antenna areas), Liberty, netlists, SPEF and pin order agree with the final database; the check is seen failing on a moved pin, a stale GDS, a failed signoff run and wrong or missing antenna areas | `make eco-handoff` in release 1.3's run (release 1.2: `make handoff`) |
| Spare cells | about 1% of each level's placed cells, in groups over its logic | partition 224 cells in 16 groups (0.94% of 23,753 placed), top 350 in 25 groups over its regions (1.13% of 30,923); largest reach 327 um (partition) and 361 um (top's lookup); gates and ties `dont_touch`, flops on leaves of the tree; equivalence and LVS pass with them. Release 1.3 uses one AND-OR a level (partition group 6, top group 21) | both signoff runs of release 1.2 (`runs/spare_cells.rst`); spares left by group in `runs/release_1_3.rst` |
| Metal fill and density | the kit's density rules pass at both levels | signoff DRC with the density rules passes at both levels, the top's with the four filled partitions in it (release 1.3: 564 s and 2,693 s); partition Activ 35.8%, Metal1 to Metal5 35.6 to 44.0%, TopMetal1 33.3%, TopMetal2 29.3%; top Activ 38.0%, Metal1 to Metal5 38.3 to 45.9%, TopMetal1 43.5%, TopMetal2 55.2% (the fill stage's count, release 1.2; release 1.3 removes 38 pieces in the partition and 33 in the top near its new wires, partition Metal2 35.60%) | both signoff runs of release 1.3; release 1.2's fill stage (`runs/fill.rst`) |
| Timing with fill | signoff's margin at least the fill's effect, which signoff does not extract | fill tied to ground: partition setup +0.141 to +0.106 ns, top setup +0.226 to +0.207 ns and hold +0.031 to +0.017 ns at slow, flat setup +0.141 to +0.106 ns; every check stays positive | `make eco-fill-timing` in release 1.3's run (release 1.2's tables in `runs/fill_timing.rst`) |
| Antenna areas in the abstracts | every signal pin of both LEF abstracts | gate and diffusion areas on the partition's 352 and the top's 454 signal pins, summed from the database; `make handoff` sums them again from the DEFs and the cells' LEFs and fails on a missing or wrong value; release 1.3's LEF abstracts equal release 1.2's | both levels' views of release 1.3, `make eco-handoff` (`doc/integration.rst`, Antennas) |
| Worst paths on record | each level's five worst setup and worst hold path, and the flat worst | partition `result_mask[4]` of the lookup table, +0.141 ns; top a local merge slot's `held_event`, +0.226 ns; hold the spine's `cfg_rdata[7]`, +0.031 ns; flat as the partition. Release 1.2 gave the same endpoints with hold +0.030 ns | `make eco-worst-paths` in release 1.3's run (`runs/worst_paths.rst`) |
| Timing model against flat timing | optimistic by at most 50 ps | within 21 ps optimistic and 26 ps pessimistic at slow, 14 and 16 ps at typical, 9 and 10 ps at fast, as on release 1.1 | `make eco-reports` (timing-model) on release 1.3 (`doc/integration.rst`, Timing model) |
| Partition clock edge against the views | the drivers' slew within 0.010 ns of the views' edge; the registers' offset is reported (P29) | every partition's pin driven by `sg13g2_buf_8`, mean slew within 0.001 ns of the views' edge; the views, written with that buffer's edge, place the partitions' registers 0.002 to 0.014 ns late at every corner (release 1.1: up to 0.013 ns; release 1.0, ideal edge: 0.056 to 0.062 ns early at slow; mean tree: up to 0.21 ns early) | `make eco-reports` (clock-edge) on release 1.3 (`runs/spike_router/clock_edge.rst`) |

## Release 1.3 against release 1.2

Release 1.3's clean run rebuilt release 1.2's final databases from the tree,
found them equal to the tape-out manifest (8 of 8
files) and applied the patch to them. The trial in the working build, from
the same databases, gave the same outputs byte for byte.

| Figure | Release 1.2 | Release 1.3 | Run |
|---|---|---|---|
| Partition signoff | SIGNOFF PASS, setup +0.141 ns, hold +0.048 ns | SIGNOFF PASS, setup +0.141 ns, hold +0.048 ns, frozen 14 of 14 | `signoff/eco/link_partition.toml`, recorded |
| Top signoff | SIGNOFF PASS, setup +0.226 ns, hold +0.030 ns | SIGNOFF PASS, setup +0.226 ns, hold +0.031 ns, frozen 14 of 14, DRC with density 2,693 s, 56.05 mW | `signoff/eco/spike_router.toml`, recorded |
| Flat timing, top with four partitions | 12 of 12, setup +0.141 ns, hold +0.030 ns at slow | 12 of 12, setup +0.141 ns, hold +0.031 ns at slow and +0.032 ns at fast | own check `flat-timing` in `make eco-own-checks` |
| Own checks | 9 of 9 | 9 of 9, and the GDS XOR at both levels | `make eco-own-checks` |
| Hand-off package | 17 of 17 | 17 of 17 | `make eco-handoff` |
| Equivalence with the new RTL's netlist, before routing | release 1.2's partition fails on the ten `status_index` registers | both edited netlists pass (6 of 6) | `7_1_equiv` stage at both levels |
| Cells added, removed, resized, moved | | 0, 0, 0, 0 at both levels; 5 nets rerouted a level | signoff `frozen` figures |
| Masks that change | | Metal1, Via1, Metal2, Via2, Metal3 at both levels; no base layer and no layer from Via3 up, fill included | `make eco-own-checks`, GDS XOR (`runs/release_1_3.rst`) |
| Fill | | release 1.2's, less 22 Metal2 and 16 Metal3 pieces in the partition and 30 and 3 in the top's own; partition Metal2 35.60% | `flow/common/eco_fill.py` |
| Timing with fill tied to ground | partition setup +0.141 to +0.106 ns, top hold +0.030 to +0.017 ns | partition setup +0.141 to +0.106 ns, top setup +0.226 to +0.207 ns, hold +0.031 to +0.017 ns; every check positive | `make eco-fill-timing` |
| Partition views against release 1.2's | | clock insertion equal at every corner; 8 of 1,404 other tables moved, at most 2.8 ps; LEF unchanged | `scripts/compare_views.py` |
| Bench | 16 runs pass at the top | 16 runs pass, `errors,ecc_first` among them; that run fails on release 1.2's RTL | `runs/release_1_3_function.rst` |
| Coverage, mutants | top 430 of 432 lines, 29 of 30 and 19 of 20 mutants | unchanged | release 1.3 signoff runs |
| Timing model against flat timing | within 21 ps optimistic and 26 ps pessimistic at slow (release 1.1) | the same: 21 and 26 ps at slow, 14 and 16 at typical, 9 and 10 at fast | `make eco-reports` (timing-model) |
| Power at typical | 55.05 mW, top 21.66 mW (release 1.1) | 55.94 mW, top 21.99 mW, each partition 8.46 to 8.52 mW, clock 45% | `make eco-reports` (power-split) |
| Partition clock edge against the views | the views place the registers 0.002 to 0.013 ns late (release 1.1) | 0.002 to 0.014 ns late at every corner; drivers' mean slew within 0.001 ns of the views' edge | `make eco-reports` (clock-edge) |
| Strict antennas | no gate at its limit (release 1.1) | one gate over, at ratio 200.4 against 200: an input of `_17917_` in the local region, 1.5 mm from the patch, so a release 1.2 cell; the kit's deck and signoff pass it (`runs/spike_router/antenna_strict.rst`) | `make eco-reports` (antenna-strict) |

Release 1.3's clean run built release 1.2 from the tree of ef6dca9, which
kept release 1.2's RTL and scripts. The tree has since folded release 1.3's
patch into its RTL, model and bench, so release 1.2 and 1.3 now build from
their record commits, as the table of releases above says.

## Exit criteria

| Criterion of the specification | Evidence | Status |
|---|---|---|
| Every target met at both levels, on the new memory release | release 1.3: both levels SIGNOFF PASS with the density rules from one clean-checkout `make signoff`, recorded in `runs/signoff.csv` (release 1.2 before it, in a run of its own) | closed |
| No netlist or DEF at any level instantiates the withdrawn 1024x64 macro | `scripts/check_withdrawn_macro.py` passes on both levels' synthesized and final netlists and final DEFs | closed |
| Sustained workload: uncontended latency at most 9 cycles | 8 cycles to a link and 7 to local for every pair (bench run `workload`) | closed |
| Sustained workload: one event per cycle per output | 5.000 events per cycle, 590 M events/s at 8.474 ns (bench run `workload`) | closed |
| Flat timing across the hierarchy, both modes, slow and fast | release 1.3 (and 1.2): all twelve checks met (own check `flat-timing`) | closed |
| Hand-off package matches the signed-off database | release 1.3: `make eco-handoff`, 17 checks pass (release 1.2: `make handoff`) | closed |
| Release 1.3, the first-error change in metal only on release 1.2's database | one clean-checkout `make signoff`: release 1.2 rebuilt equal to its manifest, both levels SIGNOFF PASS with `frozen` 14 of 14, no base layer or layer from Via3 up changed, own checks, GDS XOR and hand-off pass; tag `v1.3` (b200487) | closed |

## Status

Closed:
- specification (`doc/interface.rst`), plan (`doc/plan.rst`), review table,
  reference model and both Murphi models, all with the spine stage: latency
  and credit loop for each pair, wait states, reset minimum lengths;
- RTL of both levels: the top with the spine stage and the pop-last local
  merge (closure changes listed in the plan under RTL freeze), release 1.4's
  clock gates at both levels and the AHB slave's mend at the top;
- the testbench with the spine stage: 16 runs pass at the top, per-pair
  latencies, wait-state maxima, resets at the minimum length with an access in
  the first cycle; coverage and mutants above their bars;
- release 1.2 from one clean-checkout `make signoff`: both levels' whole
  signoff runs with the density rules (SIGNOFF PASS), the own checks, the
  hand-off package and the timing records, with spare cells, metal fill and
  antenna areas in both abstracts; its tape-out manifest, which the working
  build equals;
- release 1.3 from one clean-checkout `make signoff`: specification, both
  models and the bench with the new run, which fails on release 1.2's RTL;
  release 1.2 rebuilt from the tree and equal to its manifest; the metal-only
  patch at both levels on those databases, equivalence before routing, only
  the patch's nets routed with every other wire held, release 1.2's fill
  kept, the masks compared layer by layer, the views' clock insertion equal
  to release 1.2's, both levels' whole signoff runs SIGNOFF PASS with
  `frozen`, recorded, and the own checks, hand-off package, fill timing,
  worst paths and reports on its layouts;
- the local merge's loop through the pop decision (P24), the scan hops
  between partitions (P25, own check `scan-inputs`), the tree balanced to the
  partitions' mean register (P27), the partition floorplan holding the frozen
  outline (P28), and the hand-off check failing on a failed signoff run (P30);
- the partitions' clock pins driven beside the pin, and the views written
  with that buffer's edge (P29), which took the views' error from up to
  0.21 ns early to at most 0.013 ns late;
- the top's timing model within 26 ps of flat timing at every corner;
- the views' clock-pin edges (`flow/link_partition/clock_pin.tcl`), figures
  measured on a layout, are now checked by `make clock-edge`: it fails when a
  partition's pin is driven by another cell than the top's tree stage names,
  or when the drivers' slew is more than 0.010 ns from the views' figure
  (seen failing on two bad inputs, `runs/spike_router/clock_edge.rst`);
- the flow code that both levels repeated, in `flow/common`, each move shown
  to rebuild both levels' layouts byte for byte (`runs/flow_common.rst`);
- flow fixes at their causes: top placement by regions, the top's power grid
  feeding the rows under the partitions, the extraction's corner factors
  (P19), the top's own wire table and repeater spacing, clock buffers split
  to fanout 8, clock gates balanced after the tree (P20), fanout trees for
  high-fanout nets (P21), typical corner repaired, repair after global route
  in two incremental sessions (P22), chains ending on flops with reset (P15),
  routed repair reading its constraints after the extraction (P26), and the
  GDS stage making the partition's GDS view it reads (found by the clean
  run).

Open:
- release 1.4 is not signed off at the top, so no signed-off layout holds
  the AHB slave's mend, and release 1.3, the last finished layout, holds
  the fault. Its layout is being built again (above) and has not reached
  its final stage; on it nothing has yet been run of: the top's setup at
  118 MHz (-0.107 ns on the last layout read), both levels' whole signoff
  runs with the top's DRC on the seam fill, the own checks (seam-drc and
  flat timing among them), the reports (timing model, clock edge), fill
  timing, `make handoff`, the pictures, the clean-checkout release run and
  the tag. Each miss stands in `signoff/pending`. Routed pictures of both
  levels are `runs/spike_router/spike_router_release_1_4.png` and
  `runs/link_partition/link_partition_release_1_4.png`, of 7d93a1a's
  layout;
- the partition's flow times `scan_en` at 4.0 ns into the functional period,
  and its bank enables miss that flow-only bound by up to 0.36 ns after the
  third routed round; signoff holds `scan_en` at 0 in the functional mode and
  times it in shift, so this costs nothing there, but the flow's own final
  figure reads negative;
- the AHB mend's tests were compared on the old and new RTL under Verilator
  with a behavioural clock gate (`runs/spike_router/ahb_fabric_reset.rst`),
  not under signoff's own bench simulator;
- the new gates' enables from link and bus ports are not yet timed; the
  `crossings` check has run on the AHB registers behind their new gates in
  the top's run of release 1.4's layout, which found the entries of release
  1.3 (`runs/release_1_4_layout.rst`);
- P23's fix, the fitted global-route tables, is in release 1.4's layouts;
  on the top's ten worst endpoints at global route, extraction
  read within 0.2 ns on six and 0.42 to 1.29 ns worse on four
  (`runs/release_1_4_layout.rst`), and the placement estimate read the nets of the
  worst path before repair 1.4 to 1.6 times lighter than global route
  (`runs/spike_router/route_row_detours.rst`);
- what `duplicates` still lists in `flow/` is left as it is: settings blocks
  of the two `config.mk` files, the six-line header of the top's placement
  stages, two calls of the global router in the top's route stage, and the
  set-up lines of both scan-chain stages, which name different cells; and,
  with release 1.3, the display settings of the patch picture beside the
  routed picture's, and the GDS writing of release 1.3's fill beside the
  fill script's;
- fill's timing effect is measured with the fill tied to ground, an upper
  bound, since no installed extractor treats it as floating for STA;
- the reports outside signoff (timing model, clock edge, power split,
  strict antennas) were never run on release 1.2's layouts, only on release
  1.1's and release 1.3's;
- under the kit's antenna deck made strict, one input of a release 1.2 cell
  in the top's local region (`_17917_`, 1.5 mm from the patch) reaches a
  ratio of 200.4 against 200; the kit's deck and signoff pass it, and a diode
  would be a new cell in a metal-only release;
- the clock-edge check's two bad inputs need routed layouts, so CI does not
  run them;
- the partition's OpenROAD database after the routed repair stage differs in
  its bytes from build to build, although its DEF, netlist and GDS, and every
  release file made from it, are equal; its instances, nets, wires, guides
  and pin access points compare equal, and what the 6.7 MB of differing
  bytes hold was not traced (`runs/spike_router/clean_checkout.rst`).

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
| `make place-partition`, `make routed-partition`, `make final-partition` | the partition through placement, through routing, and to its filled GDS, whose fill keeps clear of the top's straps and so needs the top's route |
| `make views-partition` | the partition's LEF abstract and Liberty views for the top |
| `make signoff-partition` | the partition's whole signoff run |
| `make place-top`, `make groute-top`, `make final-top` | the top through placement, global route, and routing to GDS |
| `make signoff-top` | the top's whole signoff run |
| `make own-checks` | the project's own checks on the built layouts |
| `make handoff` | the block's GDS, LEF, Liberty, netlists, SPEF, SDC and pin order in `build/handoff` |
| `make -f scripts/checks.mk timing-model` | the block's Liberty arcs against flat timing of both levels, at each corner |
| `make power-split` | the block's power at typical from the workload, by level and group; every partition instance held to 7.7 mW, and the top's own share as its signoff run less four partition runs |
| `make power-report` | release 1.4's starting point: power by clock tree level, clock gate, register group (with its load rate under the workload) and unit, and each planned change's estimated saving (about 35 minutes) |
| `make power-estimate POWER_REFERENCE=DIR` | each level's tree stage weighed on the workload with placement wires and its hold cells, calibrated on release 1.3 (`scripts/power_estimate.json`); DIR is a build folder of release 1.3 |
| `make calibrate-wires` | global route's wire table fitted against the routed layout's extraction, with the estimate's slack against the extracted slack on the same endpoints |
| `make clock-edge` | a report of the clock edge at each partition's clock pin against the views' edge, at each corner |
| `make worst-paths` | a record of each level's five worst setup paths and worst hold path, and the worst flat paths of the top with its partitions, at slow in the functional mode (`runs/worst_paths.rst`, with `WORST_PATHS_RUN` naming the layouts) |
| `make antenna-strict` | a report of the top's GDS under the kit's antenna deck with no gate counted as protected (about 13 minutes) |
| `make fill-timing` | each level's endpoint slack with and without the metal fill of its GDS, which signoff does not extract, and flat timing with both levels' fill (about 18 minutes, `runs/fill_timing.rst`) |
| `tests/gate_equivalence/run.sh` | each module that took a release 1.4 clock gate proved equivalent to release 1.3's with Yosys, gated flops read as enables (about 20 minutes; `--self-test` plants a wrong enable) |
| `tests/merge_slot_compare/run.sh` | the merge slot before and after its closure change, side by side on random traffic (`--self-test` plants two faults) |
| `make eco-final-partition`, `make eco-final-top`, `make eco-signoff-partition`, `make eco-signoff-top`, `make eco-own-checks`, `make eco-handoff` and the other `eco-` targets | release 1.3's metal-only change on release 1.2's database (`eco/eco.mk`, `flow/eco.mk`, `signoff/eco/`): these fragments are not part of release 1.4's build or CI, and run at release 1.3's record commit b200487 (`v1.3`), whose Makefile includes them |
| `make signoff` | release 1.4 from a clean checkout: both levels through their whole signoff runs (`RECORD=1` renews their figures), the own checks, the hand-off package, the records, the reports and the pictures |

A stage reruns when the content of one of its inputs or its settings changes,
not for a newer date. The partition's routed stages keep eight threads and
the top's stages twelve, whatever `THREADS` says. A rerun of the partition at
its thread count has routed alike; the top's routed rounds, built again at one
thread count, have not always repeated their figures
(`runs/spike_router/route_finish.rst`).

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
| `signoff/` | signoff configurations (a metal-only change's in `signoff/eco/`), locked limits and the pending list |
| `eco/` | the tape-out manifests of releases 1.2 and 1.3, and the make rules that patched a copy of the sources for release 1.3's metal-only change (run at b200487) |
| `scripts/` | the project's own checks |
| `tests/` | test inputs, and the bad inputs each own check is seen failing on |
| `handoff/` | the committed pin order of each level |
| `runs/` | the table of runs, run records and layout pictures |
