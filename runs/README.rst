Runs
====

Each row is a run that decided something, failed ones too, with the record
that explains it. Timing is setup and hold slack at the slow corner in the
functional mode unless the row says otherwise. Figures before routing rest on
estimated wires. "Overflow" is the global router's total overflow. DRC counts
the router's violations after detailed routing.

``link_partition``
------------------

.. list-table::
   :header-rows: 1
   :widths: 24 14 10 10 10 10 8 14

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um\ :sup:`2`)
   * - first synthesis, ``MERGE_DEPTH`` 16
     - synthesis
     -
     -
     -
     -
     -
     - 452,470 (24,632 cells)
   * - first placement, depth 16
     - placement
     - -0.037
     - -0.037
     -
     -
     -
     -
   * - scan enable free in the flow, depth 16
     - placement
     - -0.080
     - -0.778
     -
     -
     -
     -
   * - synthesis at depth 8
     - synthesis
     -
     -
     -
     -
     -
     - 305,228 (16,578 cells)
   * - ``route_first``
     - detailed route
     - -3.730
     - -326.7
     - 0.253
     - 0
     - 0
     -
   * - ``route_calibrated``
     - detailed route
     - -3.828
     - -27.43
     - 0.177
     - 0
     - 0
     -
   * - ``route_eco``, first signoff
     - signoff
     - -4.057
     - -29.56
     - 0.054 (fast)
     - 0
     - 0
     - 366,206
   * - ``route_limits``, second signoff
     - signoff
     - -4.276
     - -29.87
     - 0.054 (fast)
     - 0
     - 0
     - 366,206
   * - ``route_drivers``, third signoff
     - signoff
     - +0.175
     - 0
     - +0.036 (fast)
     - 0
     - 0
     - 370,301
   * - ``route_split_rows``, fourth signoff
     - signoff
     - +0.029
     - 0
     - +0.033 (fast)
     - 0
     - 0
     - 370,087
   * - ``route_reset_ends``, fifth signoff, PASS
     - signoff
     - +0.053
     - 0
     - +0.035 (fast)
     - 0
     - 0
     - 370,827 (23,512 cells)
   * - pop-last merge slot in the partition, 2.6 ns scan output budget (trial)
     - global route (GRT-0116 after repair)
     - +0.063
     - 0
     - -0.506 (slow)
     -
     -
     -
   * - pop-last merge slot, latches at the scan outputs (trial), signoff FAIL
     - signoff
     - -0.331
     - -0.763
     - +0.035 (fast)
     - 0
     - 0
     - outline 1,556.16 um wide, over the frozen limit
   * - rebuilt with the partitions' merge unchanged (c5efd27), signoff PASS
     - signoff
     - +0.053
     - 0
     - +0.035 (fast)
     - 0
     - 0
     - 370,827, the same database
   * - flow code moved to ``flow/common`` (358fde2), working build and clean
       checkout, ``runs/flow_common.rst``
     - signoff
     - +0.053
     - 0
     - +0.035 (fast)
     - 0
     - 0
     - the same DEF at every stage
   * - spare cells, first attempt, ``runs/spare_cells.rst``, signoff FAIL
     - signoff
     - -0.002
     - -0.002
     - +0.068 (fast)
     - 0
     - 0
     - 416 spare supply pins open
   * - spare cells with a second routed repair round (95d284a), with fill,
       signoff PASS with the density rules
     - signoff
     - +0.141
     - 0
     - +0.048 (fast)
     - 0
     - 0
     - 374,766 (23,753 placed cells, 224 spares)
   * - release 1.3 trial, the metal-only change on release 1.2's database,
       ``runs/release_1_3.rst``, SIGNOFF PASS, frozen 14 of 14
     - signoff
     - +0.141
     - 0
     - +0.048 (fast)
     - 0
     - 0
     - 374,766 (no cell added or moved; one spare joined in)
   * - release 1.3: ``make signoff`` from a clean checkout (ef6dca9),
       ``runs/spike_router/clean_checkout.rst``, SIGNOFF PASS with the
       density rules, frozen 14 of 14
     - signoff
     - +0.141
     - 0
     - +0.048 (fast)
     - 0
     - 0
     - 374,766, the trial's DEF
   * - release 1.4 trial: clock buffers stepped up on a trial global route,
       ``runs/link_partition/route_clock_detours.rst`` (flow's own timing,
       not signoff)
     - final database and views
     - +0.148
     - 0
     - +0.029 (fast)
     - 0
     - 0
     - 24,194 placed cells

Up to the second signoff the WNS is that of the eight scan outputs in the
functional mode, launched by the lockup latches at the falling edge. With
their functional budget at 1.0 ns (``constraints/link_partition.func.sdc``),
the third signoff met setup and hold in every mode and corner, and failed only
on one register clock pin's slew at the typical corner (229.78 ps against
150 ps) and on the record check. The slow clock leaves were then split by groups of rows, and the chains
made to end on flops with reset; the fifth signoff gave SIGNOFF PASS and was
recorded with --record.

``spike_router``
----------------

.. list-table::
   :header-rows: 1
   :widths: 24 14 10 10 10 10 8 14

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um\ :sup:`2`)
   * - first synthesis, depth 16
     - synthesis
     -
     -
     -
     -
     -
     - 426,696 (23,487 cells)
   * - first placement, routability-driven
     - placement
     - -5.207
     - -8,621
     - -1.516 (ideal clocks)
     -
     -
     -
   * - synthesis at depth 8
     - synthesis
     -
     -
     -
     -
     -
     - 283,290 (15,568 cells)
   * - density 0.45, trial route
     - global route (trial)
     - -2.31 (placed)
     -
     -
     - 13,558
     -
     -
   * - density 0.60, trial route
     - global route (trial)
     - -0.03 (placed)
     -
     -
     - 416
     -
     -
   * - density 0.75, reduced reserves
     - placement, trial route
     - +0.412 (placed), -3.40 (trial route)
     - 0 (placed), -208 (trial route)
     - +0.300 (ideal clocks)
     - 0
     -
     -
   * - ``clock_tree`` (placement parasitics)
     - clock tree
     - -0.638 (two shift paths; functional +0.158)
     - -0.964
     - +0.073 (fast +0.027)
     -
     -
     -
   * - ``global_route``, two attempts
     - stopped in global route
     -
     -
     -
     - not reached
     -
     -

   * - global route without clock NDRs, band 100 um
     - global route
     - -1.018 (unrepaired)
     - -419
     - -0.040
     - 1,128
     -
     -
   * - trial outlines, bands 140 and 170 um (scratch copies)
     - global route
     -
     -
     -
     - 79 and 2
     -
     -
   * - frozen outline 7,020 x 1,170 um, placement
     - placement
     - +0.090 (placed)
     - 0
     -
     - 0 (trial route)
     -
     -
   * - frozen outline, clock tree
     - clock tree
     - +0.078
     - 0
     - +0.073 (fast +0.043)
     -
     -
     -
   * - frozen outline, platform layer RC
     - detailed route, extracted
     - -1.880
     - -803
     - -0.064
     - 0
     - 0
     -
   * - frozen outline, extracted layer RC at global route
     - detailed route, extracted
     - -1.115
     - -534
     - -0.109
     - 0
     - 0
     -

   * - frozen outline, routed repair on extracted wires, final
     - GDS, whole signoff run
     - -1.136
     - -175.6
     - -0.022 (typ -0.080, fast -0.031; signoff output hold -0.024 at typ)
     - 0
     - 0
     - 367,596 (24,587 cells)
   * - spine stage, regions, top's wire table (7dac2a7)
     - global route
     - -1.185
     - -722.0
     - +0.043 (fast)
     - 0
     -
     -
   * - spine data without reset, 50 um clusters (c562b7c)
     - global route
     - -1.266
     - -633.7
     - +0.044 (fast)
     - 0
     -
     -
   * - fanout trees, clock gates balanced (494da67)
     - global route
     - -0.774
     - -170.0
     - +0.050 (fast)
     - 0
     -
     -
   * - local port pins centred (63cdd28)
     - global route
     - -0.850
     - -202.7
     - +0.039 (fast)
     - 0
     -
     -
   * - transitions held to 0.75 ns (8246171)
     - global route, stopped in repair (GRT-0228)
     - -2.143 before repair
     - -1,406.7 before repair
     -
     - 0
     -
     -
   * - shift hops bounded, repair in two sessions (ba8f8b5)
     - global route
     - -0.919
     - -442.9
     - +0.027 (slow)
     - 0
     -
     -
   * - same, routed (ba8f8b5)
     - detailed route, extracted
     - -0.523
     - -110.2
     - -0.017 (fast)
     - 0
     - 0
     -
   * - routed repair of drive, setup and hold (3a17f84)
     - routed repair, extracted
     - -0.830
     - -370.4
     - +0.065 (slow)
     - 0
     -
     -
   * - routed repair of hold only (fc727db)
     - signoff
     - -0.923
     - -118.4
     - -0.158 (output, slow)
     - 0
     - see record
     -
   * - scan hops no longer bounded (5404829)
     - global route
     - -0.907
     - -427.5
     - +0.046 (slow)
     - 0
     -
     -
   * - same, routed
     - detailed route, extracted
     - -0.461
     - -85.4
     - -0.026 (fast)
     - 0
     - 0
     -
   * - sizing round on the extracted reference (trial)
     - routed repair, extracted
     - -0.466
     - -55.3
     - +0.027 (fast)
     - 0
     -
     -
   * - sizing round with pin buffers on the scan outputs
     - signoff
     - -0.471
     - -51.6
     - met
     - 0
     - 0
     -
   * - tree balanced to the partitions' mean register (trial)
     - global route
     - -0.923
     - -518.0
     - -0.175 (slow)
     - 0
     -
     -
   * - pop-last local merge (trial, partitions' views of the second route)
     - global route
     - -0.353
     - -3.5
     - met
     - 0
     -
     -
   * - same, arrival gates 0.5 ns ahead (trial)
     - global route
     - -0.272
     - -2.5
     - -0.021 (slow)
     - 0
     -
     -
   * - third route: pop-last local merge, scan hops shift-only (c5efd27)
     - global route
     - -0.029
     - -0.029
     - +0.044 (slow)
     - 0
     -
     -
   * - same, routed
     - detailed route, extracted
     - +0.226
     - 0
     - -0.056 (slow)
     - 0
     - 0
     -
   * - same, sizing and drive rounds
     - signoff
     - +0.194
     - 0
     - +0.031 (fast)
     - 0
     - 0
     - 5,622,044 (with macros)
   * - third route's placement, tree balanced to the partitions' mean (trial)
     - final, flat timing met
     - +0.270
     - 0
     - +0.032 (fast)
     - 0
     - 0
     - 5,613,660 (with macros)
   * - mean tree through make, drive round at partition outputs (3e74823)
     - signoff, flat timing met
     - +0.270
     - 0
     - +0.032
     - 0
     - 0
     - 30,531 placed cells
   * - clock pins driven by buffers beside them, trial from the mean tree's
       placement (24158fc)
     - global route
     - +0.029
     - 0
     - +0.050 (fast)
     - 0
     -
     -
   * - same, routed, with the rounds
     - signoff: every check but the record (then renewed), flat timing met
     - +0.127
     - 0
     - +0.032 (fast)
     - 0
     - 0
     - 30,544 placed cells
   * - release 1.0: ``make signoff`` from a clean checkout (692d5ed),
       ``runs/spike_router/clean_checkout.rst``
     - signoff at both levels, own checks, hand-off
     - +0.127
     - 0
     - +0.032 (fast)
     - 0
     - 0
     - 30,544 placed cells
   * - flow code moved to ``flow/common``, clean checkout (358fde2),
       ``runs/flow_common.rst``
     - signoff at both levels, own checks, hand-off
     - +0.127
     - 0
     - +0.032 (fast)
     - 0
     - 0
     - release 1.0's DEF, byte for byte
   * - views with the clock-pin buffer's edge, trial from the floorplan
       (1c8e3e5), ``runs/spike_router/clock_edge.rst``
     - global route
     - -0.021
     - -0.068
     - +0.031 (fast)
     - 0
     -
     -
   * - same, routed, with the rounds
     - signoff without DRC: every check run but the record (then renewed),
       flat timing met
     - +0.172
     - 0
     - +0.019 (fast)
     - 0
     - 0
     - 30,533 placed cells
   * - release 1.1: ``make signoff`` from a clean checkout (1c8e3e5),
       ``runs/spike_router/clean_checkout.rst``
     - signoff at both levels, own checks, hand-off
     - +0.172
     - 0
     - +0.019 (fast)
     - 0
     - 0
     - 30,533 placed cells
   * - spare cells and fill (95d284a), trial in the working build,
       ``runs/spare_cells.rst``, signoff PASS with the density rules
     - signoff
     - +0.226
     - 0
     - +0.030 (slow), +0.032 (fast)
     - 0
     - 0
     - 30,923 placed cells, 350 spares
   * - release 1.2: ``make signoff`` from a clean checkout (a80a456),
       ``runs/spike_router/clean_checkout.rst``, SIGNOFF PASS with the
       density rules
     - signoff at both levels, own checks, hand-off, timing records
     - +0.226
     - 0
     - +0.030 (slow), +0.032 (fast)
     - 0
     - 0
     - 30,923 placed cells, the trial's DEF
   * - release 1.3 trial, the metal-only change on release 1.2's database,
       ``runs/release_1_3.rst``, SIGNOFF PASS, frozen 14 of 14
     - signoff, own checks, hand-off
     - +0.226
     - 0
     - +0.031 (slow), +0.032 (fast)
     - 0
     - 0
     - 30,923 placed cells (no cell added or moved; one spare joined in)
   * - release 1.3: ``make signoff`` from a clean checkout (ef6dca9),
       ``runs/spike_router/clean_checkout.rst``, SIGNOFF PASS with the
       density rules, frozen 14 of 14
     - signoff at both levels, own checks with the GDS XOR, hand-off,
       timing records and reports
     - +0.226
     - 0
     - +0.031 (slow), +0.032 (fast)
     - 0
     - 0
     - 30,923 placed cells, the trial's DEF
   * - release 1.4 trial, tree sized by level (55a777a's parent),
       ``runs/release_1_4_layout.rst``
     - detailed route, extracted
     - -1.284
     - -81.9
     - -0.696 (slow)
     - 0
     - 0
     -
   * - release 1.4 trial, the builder's tree (34031f3),
       ``runs/spike_router/route_row_detours.rst``
     - detailed route, extracted
     - -2.937
     - -1,188.1
     - -1.034 (slow), -0.894 (fast)
     - 0
     - 0
     - 30,633 instances at global route
   * - same tree database, global route with the partitions' row closed to
       north-south wires (probe, before repair)
     - global route
     - -2.684
     - -1,290.6
     - +0.141 (slow), -0.241 (fast)
     - 0
     -
     -
   * - release 1.4 trial, dfcde8c: the partitions' row closed, sizing and
       drive rounds, ``runs/spike_router/route_row_detours.rst``; signoff
       run failed (``runs/release_1_4_layout.rst``)
     - drive round (``5_4_eco``), extracted
     - -0.862
     - -13.6
     - +0.064 (slow), +0.001 (fast)
     - 0
     - 0
     -
   * - release 1.4 trial, first finishing round (800e7b8),
       ``runs/spike_router/route_finish.rst``
     - ``5_5_eco``, extracted
     - -0.285
     - -13.6
     - +0.065 (slow), +0.021 (fast)
     - 0
     - 0
     -
   * - release 1.4 trial, second finishing round (7d93a1a),
       ``runs/spike_router/route_finish.rst``
     - ``5_6_eco``, extracted
     - -0.446
     - -3.1
     - +0.069 (slow), +0.032 (fast)
     - 0
     - 0
     -
   * - the same layout, signoff run (``runs/release_1_4_layout.rst``); open
       on setup alone
     - signoff with DRC, own checks, reports, hand-off
     - -0.446
     - -3.1
     - +0.032 (fast)
     - 0
     - 0
     - 540,183 um2 of cells
   * - release 1.4 trial of the round on the extraction (``5_7_eco``) on
       ``5_3_eco`` of 629776e's flow, margin -0.20 ns, cells placed by the
       legalizer (``runs/spike_router/route_finish.rst``)
     - routed again and extracted
     - -0.317
     - -7.7
     - +0.080 (slow), +0.028 (fast)
     - 0
     - 0
     - one cell moved 94.5 um
   * - the same, larger cells given their rows' room
     - routed again and extracted
     - -0.372
     - -9.2
     - +0.078 (slow)
     - 0
     - 0
     - 35 nets routed again
   * - the same round on ``5_4_eco``, margin 0.15 ns
     - the round's own timing on the extraction; stopped in its
       legalization check (DPL-0033)
     - -0.572
     - -0.6
     - +0.075 (slow)
     -
     -
     - 89 cells changed
   * - the same, the legalization check mended, one pass
     - routed again and extracted
     - -0.592
     - -0.6
     - +0.079 (slow), -0.022 (fast, as before the round)
     - 0
     - 0
     - 88 cells changed, 538 nets routed again
   * - seam check on a top whose final read ``5_2_detail_route``, the
       partition's old fill and the fill with the top's DEF
       (``runs/spike_router/seam_drc.rst``)
     - the kit's two decks on windows round the partitions
     -
     -
     -
     -
     - 14 markers; none
     -

With the spine stage the top has been placed, routed and signed off once
(``runs/spike_router/placement_regions.rst``,
``runs/spike_router/clock_tree_spine.rst``,
``runs/spike_router/global_route_spine.rst``,
``runs/spike_router/route_spine.rst``), and routed again without the flow's
bound on the scan hops, with sizing rounds, pin buffers on the partitions' scan
outputs and a drive round (``runs/spike_router/route_sizing.rst``), and a
third time with the local merge in the pop-last form, which passes its whole
signoff run (``runs/spike_router/route_merge.rst``). Release 1.0 adds a
buffer beside each partition's clock pin (``runs/spike_router/clock_edge.rst``)
and was built and signed off from a clean checkout
(``runs/spike_router/clean_checkout.rst``); release 1.1 writes the
partition's views with that buffer's edge, and was built the same way.

The top's global route was first stopped twice while the router was still
clearing congestion: the tree's non-default rules on 661 clock nets. Without
them the route ended but overflowed along the SRAMs' span, which set the
frozen outline's 170 um bus band (``runs/spike_router/global_route.rst``).
After detailed routing the extracted wires in the band read far slower than
global routing's estimates (``runs/spike_router/route.rst``). The top's whole
signoff run is in ``runs/spike_router/signoff.rst``. Release 1.4's
finishing rounds and the round on the extraction are in
``runs/spike_router/route_finish.rst``, and the fill at the seams between
the top and its partitions in ``runs/spike_router/seam_drc.rst``.

The metal fill and its density runs are in ``runs/fill.rst``, and timing with
the fill of each level's GDS, which signoff's extraction does not read, is in
``runs/fill_timing.rst``. The spare cells' layouts are in
``runs/spare_cells.rst``. Release 1.3's change is recorded in
``runs/release_1_3_function.rst`` (specification, models and bench) and
``runs/release_1_3.rst`` (the metal-only patch at both levels), and its
clean-checkout run in ``runs/spike_router/clean_checkout.rst``.
