Release 1.4 layout: trials and the signed-off run
=================================================

Release 1.4's layout holds the AHB slave's mend, the partitions' 0.75 ns
transition limit, ``scan_en`` timed in the flow and in the shift mode, the
merge slot's overflow assertion, the hand-off SDC in plain values, and the
power work that came before them (clock gates, the partition's tree sized by
level). Every run below started from an empty build folder at the commit
named, at eight threads for routed stages. Figures are the flow's own
(placement estimate, global route, or its extraction) unless the row says
signoff.

Partition
---------

The first trial (0fdd617) routed with the figures of
``runs/link_partition/route_clock_detours.rst``. Its timing-only signoff run
passed setup, hold and power (5.857 mW at typical), and failed
``electrical`` on three pins of one net::

   fail slew/func/slow_1p08V_125C: 3 pins over; worst _27706_/A 0.972 ns (at most 0.75), place10152/A 0.9718 ns (at most 0.75)

Cause: the routed repair's first round sized the net's driver ``place10153``
down from ``sg13g2_buf_2`` to ``sg13g2_buf_1`` (0.103 pF); the second round
read 0.70 ns on it against its 0.675 ns target and stepped it back to
``sg13g2_buf_2``, and the reroute of the nets on the resized cell took this
one round the banks: 0.2856 pF in the flow's extraction, 0.255 pF in
signoff's, 0.935 ns at the driver. No stage checked slew after that
reroute. A third routed round (a367081) repairs what the second round's
reroute leaves: on the same netlist it stepped that driver to
``sg13g2_buf_4`` among 21 drivers and routed 46 nets again.

========================================  ==================  ==================
Partition, slow corner unless named        first trial         third round
                                           (0fdd617)           (a367081)
========================================  ==================  ==================
second round, extracted                   -0.024 (flow)       -0.024 (flow)
third round, extracted                                         -0.357 (flow)
final, functional mode, setup              +0.148              +0.137
final, functional mode, hold slow/fast     +0.076 / +0.029     +0.084 / +0.037
signoff electrical (timing-only run)       FAIL, 3 pins        PASS
signoff power at typical                   5.857 mW            5.856 mW
cells without fill                         24,194              24,204
========================================  ==================  ==================

The third round's layout then passed every check of a signoff run that left
out only what needs the filled GDS or a whole run (``drc``, ``lvs``,
``rebuilt``, ``levels``, ``record``), 27 checks in all::

   figures: ... synth_cells=18584 die_area_um2=1.1988e+06 core_area_um2=1.1655e+06 cell_area_um2=3.5569e+05 wire_length_um=1.3137e+06 power_mw=5.856 period_ns=8.474 setup_slack_ns=0.13689 hold_slack_ns=0.037401 timed_endpoints=15022 exceptions=3 excepted_endpoints=0
   SIGNOFF PARTIAL link_partition (not signed off): 27 passed; not applicable: frozen, faults; not run: drc, lvs, rebuilt, levels, record

Bench 15 of 15, coverage, mutants at their bars, gate simulation 24 of 24, equivalence, crossings,
electrical, and power 5.856 mW at typical against the release's 7.7 mW
(release 1.3: 8.509 mW). The partition's fill, and with it its DRC, LVS and
whole run, waits for the top's final database, whose straps the fill keeps
clear of.

The mutant run left three survivors. 24 and 109 are the partition's
survivors argued equivalent in ``runs/mutants.rst``. Survivor 12 is new with
release 1.4's gates: ``!rst_n`` stuck at 1 in an event counter's gate enable
(``clear || (amount != 3'd0) || !rst_n``, ``rtl/event_counter.sv``) holds
the gate open. It is equivalent by the counter's own code: with ``clear`` low
and ``amount`` zero, the enable's other terms, the register loads
``count + 0``, its own value, so a clock that the gate would have stopped
changes nothing. This was read from the RTL, not proved by a tool.

The flow's figures after the second and third rounds are the bank enables'
``scan_en`` paths, which only the flow times in the functional mode (at
4.0 ns into the period); the final rows hold ``scan_en`` at 0, as signoff
does.

Top
---

Three faults stopped or spoiled the top's first trials, each found by
reading the paths:

``scan_en`` against both clocks
   The flow's constraints set ``scan_en``'s input delay against both clocks,
   which are asynchronous, so a fabric-launched ``scan_en`` into the
   router-clocked memories was timed in a 19 ps window at the clocks' common
   multiple (-4.5 ns at placement; the fabric capture of ``u_ahb.ahb_hrdata``
   read -3.4 ns the same way). The placement repair spent its passes on
   those enables and left the local merge's insertion paths at -1.339 ns.
   With the cross pairs false (32ed526), the placement repair ends at
   +0.073 ns and the placed timing reads +0.024 ns.

Memories' lead at fast
   With the memories clocked 1.0 ns ahead of the registers' mean, the tree
   met the target at slow (0.997 ns) but the lead over the earliest flop
   round the banks came to 0.287 ns at fast against its floor of 0.30, and
   the tree stage stopped. With 1.1 ns (e19d483) the sized tree passed at
   1.024 and 0.435 ns.

Tree sized by level
   The power work had sized each of the top's clock buffers to the smallest
   cell that held 0.2 ns on the placement estimate. Its tree stage passed
   (setup +0.254 ns, hold +0.075 ns), but the routed top read::

      route: slow: routed globally, setup WNS -3.247 ns TNS -1322.020 ns, hold WNS -0.273 ns TNS -3.932 ns
      route: slow: antennas repaired, setup WNS -0.929 ns TNS -260.440 ns, hold WNS -0.603 ns TNS -13.785 ns
      route: extracted, slow corner setup WNS -1.284 ns TNS -81.918 ns, hold WNS -0.696 ns TNS -24.095 ns
      route: extracted, fast corner setup WNS 2.226 ns TNS 0.000 ns, hold WNS -0.430 ns TNS -76.630 ns
      route: 1321 endpoints miss setup or hold

   The worst hold path, ``credit_returned[2]`` to ``credits[8]`` in the
   local lookup, had its capture clock through the tree's root
   ``clkbuf_0_clk_router``, an ``sg13g2_buf_4`` driving 0.416 pF of routed
   wire at a 0.637 ns edge, after which the next level took 0.871 ns. At
   global route the memories' branch had also read late (its leaf net
   2,772 um and 0.645 pF on the router's guides), but extracted it came to
   0.241 pF, so the skew was the sized tree's. The top went back to the
   builder's cells (55a777a); the partition keeps its sizing.

The builder's tree, routed
   The run of 34031f3 passed its tree stage (setup +0.261 ns, hold
   +0.079 ns, the memories' lead 1.012 ns at slow and 0.420 ns at fast) and
   extracted at setup -2.937 ns and hold -1.034 ns at slow, 1,420 endpoints
   missing. Global route had sent 39 nets of the local lookup, the merge and
   the clock tree through the channels between the partitions and along the
   die's south edge, and its first routed round sized 3,897 cells down and
   went on to 8,268 detailed-route violations
   (``runs/spike_router/route_row_detours.rst``, P39). With the partitions'
   row closed to north-south wires and the top's size-down off (dfcde8c),
   the same tree database was routed again, below.

The run of the row closed
-------------------------

The top of dfcde8c from its tree stage on (the tree stage ran again only
because its stamp now names the routing layers' file, and rebuilt the same
tree: lead 1.012 and 0.420 ns), eight threads for routed stages, on the
partition of a367081. The flow's own figures at the slow corner, functional
mode::

   ============================================  ===================  ==========
   Top stage                                     setup WNS (TNS)      hold WNS
   ============================================  ===================  ==========
   global route, after repair and antennas       -0.691 (-113.6)      -0.879
   detailed route, extracted                     -2.077 (-40.3)       -0.477
   first routed round, estimate (sizing, hold)   +0.079               +0.058
   first routed round, routed and extracted      -0.383 (-10.0)       +0.059
   drive round, estimate                         -0.496 (-8.6)        +0.059
   drive round, routed and extracted             -0.862 (-13.6)       +0.064
   final database (fast hold +0.001)             -0.862 (-13.6)       +0.064
   ============================================  ===================  ==========

The stage that times global route's ten worst endpoints again on the
extraction (``reports/5_2_estimate.rpt``) found six within 0.2 ns and four
worse: bank 1's ``A_WEN`` and ``A_REN`` by 0.58 and 0.54 ns, a queue entry's
clock gate enable by 0.42 ns and the queue count by 1.29 ns.

The detailed route's worst setup path ran into the local lookup's queue
count through two hold cells (``sg13g2_dlygate4sd3_1``, 0.91 and 0.75 ns)
that global route's hold repair had added, and its capture clock came
through ``clknet_3_6_3_clk_router_regs``, a branch net of 0.68 pF whose leaf
took 1.07 ns. After the first round the round counted 92 endpoints
missing; the worst 40 at slow are the local lookup's table results (``result_target``, ``result_delay``) and
queue, and the local merge's slots, all under the memories.

The drive round stepped ``clkbuf_3_6_3_clk_router_regs`` up to
``sg13g2_buf_16`` (it drove 0.68 pF, and its leaves took up to 1.07 ns),
which brought the registers on that branch about 0.6 ns earlier. Their
paths had leant on the late clock: the final worst path, from
``u_local_lookup.u_table.captured[76]`` into ``result_target[2]``
(-0.862 ns), carries four of global route's hold cells
(``sg13g2_dlygate4sd3_1``, 3.09 ns together), and the worst 60 setup endpoints
of the final database at slow (as many as the report listed) are the
table's results and bank inputs (14), the launch queue and its output (9)
and the local merge's slots (37). Hold holds everywhere in the flow's
timing. Not done: a round that takes the hold cells off these paths where
the earlier clock no longer needs them, and a tree whose branch under the
memories is sized for its routed wire before global route's hold repair.

Signoff of the layout
~~~~~~~~~~~~~~~~~~~~~

The partition, whole run with the filled GDS (``make signoff-partition
RECORD=1`` on a367081's partition inside dfcde8c's top)::

   figures: ... cell_area_um2=3.5569e+05 wire_length_um=1.3137e+06 power_mw=5.856 period_ns=8.474 setup_slack_ns=0.13689 hold_slack_ns=0.037401 timed_endpoints=15022 exceptions=3 excepted_endpoints=0
   SIGNOFF PASS link_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

DRC (844 s), LVS, bench, coverage, mutants, gate simulation 24 of 24,
equivalence, crossings, electrical, slack in every mode and corner, power
5.856 mW at typical against the release's 7.7 mW; its figures are recorded
in ``runs/signoff.csv``.

The top (``make signoff-top RECORD=1``) fails, on these items::

   FAIL  crossings    7 of 9 items passed
         fail unlisted/shift: 664 crossings with no [[crossing]] entry
         fail reset/rst_fabric_n: u_ahb.u_reset_sync.data_out: matches no crossing
   FAIL  electrical   13 of 19 items passed
         fail slew/func/slow_1p08V_125C: 16 pins over; worst u_local_lookup.request_wdata[28]$_DFF_P_/D 1.688 ns (at most 0.75)
   FAIL  slack        35 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.86162 ns, u_local_lookup.u_table.captured[76]$_DFF_P_/Q to u_local_lookup.u_table.result_target[2]$_DFF_P_/D; 100 of 7554 endpoints miss
         fail hold/shift/slow_1p08V_125C: -2.6704 ns, scan_en to u_local_merge.g_slot[3].u_slot.arrival_event[14]$_DFF_P_/SCE; 3166 of 10654 endpoints miss
         fail hold/shift/typ_1p20V_25C: -1.7173 ns; 3172 of 10654 endpoints miss
         fail hold/shift/fast_1p32V_m40C: -1.253 ns; 3179 of 10654 endpoints miss
   FAIL  clocks       14 of 16 items passed
         fail slew/func/typ_1p20V_25C: 244.19 ps (at most 150), u_local_lookup.u_table.stage1_index[1]$_DFF_P_/CLK; 3 of 3255 pins over

and passes lock, design, size, placement, structure, antenna, grid,
parasitics, corners, constrained, exceptions, sdc, bench, equivalence,
macros, coverage, routing, LVS, gate simulation, RTL and mutants as far as
the log had reached when this was written (DRC, power and IR drop were
still running).

The configuration's crossings were release 1.3's: the fabric reset's entry
named the synchronizer's second stage, which release 1.4's slave feeds from
the first stage alone, and every entry held only the functional mode. After
the run the entries name the first stage and hold the shift mode too, where
the same structures stand, except the router reset's, since ``test_mode``
takes that pin past its synchronizer. A run of the crossings check alone on
the same layout then failed only on 448 shift-mode crossings from
``rst_router_n``; an entry of scheme ``reset`` for them failed in turn,
because in the shift mode the pin also reaches a clock gate's ``GATE`` and
the partitions' reset pins. The shift mode now names that bypass in an entry
of scheme ``other`` (P41), and a crossings-only run on the same layout
passes.

The shift-mode hold misses of ``scan_en`` came from its delay set against
both clocks in the shift constraints: a change timed from the fabric
clock's edge, whose registers sit at the end of a short tree (0.82 ns at
slow), reached the router registers, clocked at up to 4.78 ns, before their
last shift edge. The flow's constraints had already held each clock's delay
to its own registers (P36), so its timing did not see them. ``scan_en`` is
now timed from the router clock's edge alone (P40); an OpenSTA session on
the signoff run's layout and parasitics with the new constraints read shift
hold +0.064 ns at slow and +0.001 ns at fast.

The routed pictures of this layout, from ``make pictures`` (the stage
``6_4_picture`` at each level), are ``runs/spike_router/spike_router_release_1_4.png``
and ``runs/link_partition/link_partition_release_1_4.png``: no top wire runs
through the partitions' row. The own checks, worst paths and reports ran at
the same time as the top's signoff run and read its emptied folder, so their
results stand for nothing here, except one: the clock-edge check failed on
its own figures (the top's partition clock-pin drivers' mean slew 0.088 ns
at slow against the views' edge of 0.122 ns, 0.0335 ns off against its
0.010 ns bound), a listed miss that this layout's views do not yet follow.

Finishing rounds and the second signoff run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two finishing rounds followed the drive round on dfcde8c's top
(``runs/spike_router/route_finish.rst``): the first (800e7b8) buffered three
register clock pins, split 24 slow nets halfway and made 23 hold cells on
failing paths ``sg13g2_buf_1``, and read -0.285 ns at slow once routed; the
second (7d93a1a) swapped the clock drivers of five clock gates for useful
skew and sized to a 0.3 ns margin, and read -0.446 ns (37 endpoints, TNS
-3.13 ns), with hold +0.069 ns at slow and +0.032 ns at fast. The final
stage's timing (``6_3_timing``) gives the same figures in the functional
mode, and +6.149 ns setup in the shift mode.

The top's signoff run on that database (``make signoff-top RECORD=1``, flow
and configuration of 7d93a1a, with ``scan_en``'s shift-mode delay from the
router clock and the router reset's shift-mode crossing entry)::

   OPEN  slack        38 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.4457 ns (at least 0), u_local_lookup.u_table.result_delay[1]$_DFF_P_/Q to u_local_lookup.u_launch.bus_out_data[31]$_DFF_P_/D; 37 of 7554 endpoints miss, by 3.131 ns in all

Crossings (10 of 10), electrical (pin slew, capacitance and fanout at every
corner) and clocks (register clock pin slew, port skew) now pass, as do hold
in both modes, lock, design, size, structure, antenna, placement, grid,
parasitics, corners, equivalence, constrained, bench, exceptions, SDC,
macros, power, gate simulation, coverage, routing, IR drop, RTL, LVS and
mutants; DRC with the density rules passed in 3,495 s, and power at typical
is 42.02 mW against the release's 50 mW. The electrical and clocks checks
failed only on their pending rows, which nothing failed under any more, so
the run's last line reads::

   SIGNOFF FAIL spike_router (not signed off): 27 passed; failed: clocks, electrical; open: slack; not applicable: frozen, rebuilt, faults, record

Those two rows are removed, and the setup row carries this run's figure; the
run's figures are recorded in ``runs/signoff.csv``.

The own checks, worst paths, fill timing, reports, hand-off and pictures
then ran on this layout, after the signoff run had ended (``make -k
own-checks handoff worst-paths fill-timing reports pictures``). Own checks
7 passed and 2 failed: pin order, against release 1.3's
``handoff/spike_router.pins`` (the local port's 68 north pins stand 7.68 um
further east), which passes on the file written again from this layout; and
flat timing::

   flat timing: FAIL func slow: setup worst slack -0.446 ns, total negative -3.1315 ns
   flat timing: FAIL func fast: hold worst slack -0.016 ns, total negative -0.0161 ns
   flat timing: FAIL shift fast: hold worst slack -0.016 ns, total negative -0.0161 ns

The hold miss is ``scan_in[0]`` into the first scan flop of
``u_local_merge.g_slot[0]``: flat timing counts the port's delay from a mean
register arrival that takes in the partitions' registers (1.698 ns at fast,
against the capture register's 1.915 ns), where the top's own run reads
+0.032 ns. Fill timing: the top's setup falls from -0.446 to -0.474 ns and
hold from +0.069 to +0.066 ns at slow with its fill tied to ground; the
partition's figures are as before. Reports: the timing model fails (the
top's views more than 50 ps optimistic on 32 arcs at slow, worst
``local_tx_data[1]`` at 183 ps, and on 377 and 370 arcs at typical and fast,
worst ``rst_router_n``'s path-delay arc at 2.49 and 1.71 ns; cause not
found), and the clock edge fails as on the drive round's layout (0.088 ns
against 0.122 ns). ``make handoff`` passes 17 of 19 checks and fails on the
signoff verdict and on the old pin file. The routed picture,
``runs/spike_router/spike_router_release_1_4.png``, is this layout's. Each
miss stands in ``signoff/pending``.

The layout built again, with the fill that keeps clear of the top's metal
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's routed rounds were built again from the flow of 629776e, at eight
threads, from the detailed route of the same flow (``5_2``, extracted at
-2.077 ns as recorded), and the rounds did not repeat the recorded figures
(``runs/spike_router/route_finish.rst``, The rounds built again; cause not
looked into). The second finishing round ended at -0.107 ns at slow (TNS
-1.887 ns, 35 endpoints), hold +0.097 ns at slow and +0.039 ns at fast, and
the final stage's timing (``6_3_timing``) read the same. The partition, as
before (a367081's rounds), was filled with the top's final DEF (the fill of
3095050: 279 Metal2, 48 Metal3, 538 Metal4, 2 Metal5, 247 TopMetal1 and
12 TopMetal2 shapes of the top over the four instances), and the top's GDS
streamed with it.

The own check ``check-seam-drc`` on the top's GDS passes: no marker of
``ihp-sg13g2.drc`` or ``sg13g2_maximal.drc`` (862 rules, 2,129 s) within
5 um of the four partition outlines (``runs/spike_router/seam_drc.rst``).

The partition's whole signoff run on that fill (``make signoff-partition
RECORD=1``)::

   SIGNOFF PASS link_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

DRC in 779 s, LVS, bench 15 of 15, mutants, gate simulation 24 of 24,
equivalence, slack 42 of 42; its figures in ``runs/signoff.csv`` did not
change.

The top's signoff run (``make signoff-top RECORD=1``) reads setup -0.107 ns
in the functional mode at slow, from the local merge's slot 3
(``arrival_event[18]`` to ``held_event[7][7]``), 35 of 7,554 endpoints,
1.883 ns in all, which stands open in ``signoff/pending``; crossings,
electrical, clocks, hold, equivalence, bench 16 of 16, gate simulation,
coverage, routing, RTL and mutants passed. DRC, LVS, power, IR drop and
levels ended in errors, because the run was started beside the partition's,
which empties its folder when it starts, and the top's run found no
partition report::

   error run: macro.report: there is no file build/link_partition/signoff_full/report.json
   SIGNOFF FAIL spike_router (not signed off): 23 passed; failed: power, ir, drc, lvs, levels, goals; open: slack; not applicable: frozen, rebuilt, faults, record

A run of the LVS check alone afterwards (``signoff run
signoff/spike_router.toml --only lvs``, own output folder) passes::

   PASS  lvs          11 of 11 items passed, 504 s
   SIGNOFF PARTIAL spike_router (not signed off): 1 passed; not run: ...

So the top's signoff DRC has not been read on this GDS; the run's figures,
incomplete without power, were not kept in ``runs/signoff.csv``.
The top's runs must start after the partition's run has ended, as
``make signoff`` orders them.

The layout built on the corrected views and constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A build from an empty build folder, on the flow of 861d505 (its stages up to
the tree stage ran at bfd6dde, whose flow differs only in global route's
script and settings; the commits after 861d505 change records only). Against
6a2cd1b the flow changes:

- the partition's views take the clock pin's edge of release 1.4's pin load,
  0.088, 0.058 and 0.039 ns at slow, typical and fast, in place of 0.122,
  0.077 and 0.048 ns (P44, ``runs/spike_router/clock_edge.rst``);
- the top's flow repairs every data input's hold 0.1 ns beyond its budget
  (P46), in the constraints' block that only the flow reads;
- the top's views are written to a partial file and renamed when whole, and
  the reports wait for them (P45);
- the round on the route's own extraction (``5_7_eco``) runs after the
  second finishing round, and the final stage reads its database;
- the top's stages run at twelve threads, its global route at eight;
- global route's setup repair removes no buffer (below).

The partition, built from synthesis, repeated the recorded figures of its
third routed round: setup +0.137 ns and hold +0.084 ns at slow, hold
+0.037 ns at fast (``6_3_timing``). Its views were then written with the new
edge, and the top was built on them: placement repaired to +0.073 ns; the
tree stage, bank lead 1.012 ns at slow and 0.420 ns at fast, read +0.282 ns
setup and +0.088, +0.081 and +0.080 ns hold at slow, typical and fast after
its repair, which inserted 679 hold buffers.

Global route stopped in its setup repair, which started from -2.252 ns
after ``repair_design``::

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (256, 136) usage=65535 limit=3000

at twelve threads, and again at four threads from the same tree database:
the edge's usage wraps below zero in the incremental route, as it had when
both repairs shared one session (P22). With ``-skip_buffer_removal`` on the
setup repair, the stage ran to its end at eight threads from the same
database, outside the build, and its database and reports were placed in the
build under the stamp of the committed stage (whose script differs from the
one run only by the comment that gives the reason): after the antenna round,
setup -0.760 ns (TNS -192.2 ns) and hold +0.089 ns at slow, hold -0.032 ns
at typical and -0.267 ns at fast, where the layout of 7d93a1a read -0.691 ns
and hold -0.879 ns at the same point.

The detailed route (twelve threads) left one Metal4 short in its last
iterations, which its report at the end did not list (0 violations), and
two antenna rounds (107 and 12 nets) routed again with none. Extracted, at
slow: setup -1.643 ns (TNS -209.7 ns), hold -0.080 ns; hold -0.071 ns at
typical and -0.090 ns at fast; 820 endpoints miss setup or hold. The layout
of 7d93a1a read -2.077 ns (TNS -40.3 ns) and hold -0.477 ns at this point.

The first routed round (sizing and hold) read -0.018 ns at slow on its
estimate, with 359 cells added or resized, and once its 787 nets were routed
again (no violation in its report) and extracted: setup -0.432 ns (TNS
-51.2 ns) and hold +0.062 ns at slow, hold +0.049 ns at typical and
+0.031 ns at fast; 82 slew, capacitance or fanout misses and 405 endpoints
miss setup or hold. The layout of 7d93a1a read -0.383 ns (TNS -10.0 ns) here,
and the one built again from 629776e's flow -0.410 ns (TNS -10.82 ns). The
build had reached the drive round (``5_4_eco``) when this record was
written; the rounds after it, the final stage, the GDS, both signoff runs,
the own checks, the reports and the hand-off have not run on this layout.
