Local merge in the pop-last form, third route of the top
=========================================================

The second route of the top missed setup only in the local merge: slot 1's
store gate enable at -0.471 ns at slow and the held entries at -0.16 to
-0.36 ns, on the loop from an arrival or a held entry through the merge
choice and the pop decision back into the held entries (finding P24,
``runs/spike_router/route_sizing.rst``). On the routed layout the loop took
7.4 ns of logic from the arrival register: 2.8 ns of timestamp compare,
2.4 ns through the choice to the pop decision, and 2.2 ns from pop through
the entries' select decoding and four-way multiplexers to the flops.

This record covers the trials that chose the fix, the partition that the fix
must not change, and the third route of the top.

Trials at the top
-----------------

Each trial ran the committed top stages through ``flow/common/stage.mk``
into a scratch folder, from the top's synthesized netlist, with the
partition's views of the second route (the partition that signoff had
passed). Four threads a stage. Slow corner.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage
     - Second route (old slot)
     - Pop-last slot
     - Pop-last slot, arrival gates 0.5 ns ahead
   * - clock tree built, before repair
     - -0.690 ns (TNS -103.5 ns)
     - -0.453 ns (TNS -69.4 ns)
     - -0.220 ns (TNS -5.7 ns)
   * - global route, before repair
     - -2.143 ns (TNS -1,406.7 ns)
     - -1.913 ns (TNS -1,305.6 ns)
     - -2.045 ns (TNS -1,325.2 ns)
   * - global route, repaired
     - -0.907 ns (TNS -427.5 ns)
     - -0.353 ns (TNS -3.5 ns)
     - -0.272 ns (TNS -2.5 ns)
   * - worst paths at global route
     - local merge held entries
     - scan hops (-0.353 ns), local lookup queue count (-0.208 ns)
     - scan hops (-0.286 ns), local merge (-0.148 ns)

The pop-last form (``POP_LAST`` in ``rtl/merge_slot.sv``) sorts the arrival
into a copy of the held entries one entry longer than the slot, as if
nothing were popped; a pop takes the first sorted entry away, so each held
entry then takes the next copy entry, and the pop decision selects one 2:1
multiplexer per bit. Its store gate opens on an arrival or an occupied
entry 0, both registers, so the gate's enable leaves the loop. The local
merge left the worst paths at global route, and TNS fell from 427 ns to
3.5 ns.

Clocking the arrival registers 0.5 ns ahead of the mean (a trial setting of
the clock tree stage's gate balance) moved the tree's worst figure, but at
global route the local merge's worst path stayed within 0.15 ns and the
register skew rose from 0.51 to 0.78 ns, so it was not kept. A third trial,
copies of the slots' timestamps for the merge choice (120 flops), lowered the
tree's TNS from 69 to 31 ns without moving its worst figure; it would have
changed the partitions' file as well, and was not kept.

A side-by-side simulation of the slot before and after the change
(``tests/merge_slot_compare/run.sh``) ran 2,000,000 random cycles, with
749,775 pops and 896,046 cycles with all eight entries held, and compared the
outputs and every valid entry after each edge: no difference. Its
``--self-test`` planted two faults (a pop that keeps the valid bits in
place, and a store gate that opens on arrivals only) and caught both.

Partition with the pop-last form
--------------------------------

The slot is shared with the partitions' output merges. With the pop-last
form in all five merges, the partition's synthesized netlist grew from
16,843 to 17,832 logic cells, and the partition floorplan stage, which sizes
the outline from the cell area, drew a 1,556.16 um wide partition against
the frozen 1,536.96 um (finding P28). Two runs of it:

- With a scan output budget of 2.6 ns in place of 1.0 ns, to shorten the
  hops from inside the partition, the repaired global route ended in an
  error::

     route: repaired, slow corner setup WNS 0.063 ns ...
     [ERROR GRT-0116] Global routing finished with congestion.

  The global route before repair read hold -1.403 ns at slow at the lookup's
  staged registers, whose gated clock net the router had laid 4 to 5 times
  longer than its estimate (0.199 pF on the gate's output). The budget was
  put back.

- With the committed budget, and the scan lockup latches placed at the scan
  output pins (a trial change of the partition's chain stitching), the
  route ended, but signoff of that partition failed::

     FAIL  slack        fail setup/func/slow_1p08V_125C: -0.33112 ns ..., u_lookup.u_table.stage2_select$_DFF_P_/Q to u_lookup.u_table.result_delay[7]$_DFF_P_/D
     FAIL  clocks       fail port_skew/shift/slow_1p08V_125C/clk_router: 1.6302 ns (at most 1.2), u_lookup.u_table.u_staged.value[29]$_DFF_PN0_/CLK at 3.351, mean 1.721
     FAIL  goals        fail die_area_um2/max: 1.2138e+06 (at most 1.1989e+06)

  The routed repair had read +0.113 ns on its estimate before it routed its
  changes again; single-strength gates drove up to 0.24 pF in the lookup's
  result logic.

The floorplan stage now reads the frozen die area from the locked limits
(``signoff/link_partition.limits.toml``) and stops outside it. On the
pop-last netlist::

   floorplan: outline 1556.16 x 780.00 um, core 1545.60 x 763.56 um, starting utilization 52.0%
   Error: floorplan.tcl, 86 floorplan: outline 1556.16 x 780.00 um is 1213804.8 um2, outside the frozen 1198729 to 1198929 um2

and on the committed netlist it wrote a database equal byte for byte to the
one that the stage wrote before the check.

The partitions therefore keep the old form: ``POP_LAST`` defaults to 0, and
only the top's local merge sets it. With the new code in blocks that the
parameter leaves out, the partition's synthesized netlist is byte for byte
the one before the change (a synthesis of the previous commit's RTL and of
the new one, compared with ``cmp``). An unused declaration at module level
had been enough to change the netlist. The partition was then rebuilt from
synthesis to its views, 20 minutes at eight threads::

   floorplan: outline 1536.96 x 780.00 um, core 1526.40 x 763.56 um, starting utilization 51.8%
   eco: routed again and extracted, slow corner setup WNS 0.053 ns TNS 0.000 ns, hold WNS 0.198 ns TNS 0.000 ns
   eco: routed again and extracted, fast corner setup WNS 1.210 ns TNS 0.000 ns, hold WNS 0.035 ns TNS 0.000 ns

and its three timing views and its abstract equal those of the signed-off
partition byte for byte.

Scan hops
---------

The hops from one partition's scan output to the next one's scan input were
the worst paths left at global route (-0.353 ns), and the routed repair's
pin buffers had taken them only to -0.081 ns on the second route (P25). The
functional constraints now leave their setup to the shift mode::

   set_false_path -setup -through [get_pins {u_link0/scan_in* u_link1/scan_in* u_link2/scan_in* u_link3/scan_in*}]

The reason is structural: each partition scan input reaches only the SCD
pins of scan flops whose SCE comes from ``scan_en``, which the functional
mode holds at 0. The own check ``check-scan-inputs``
(``scripts/check_scan_inputs.py``) proves it on the partition's final
netlist::

   scan inputs: PASS link_partition: 8 scan inputs reach only the SCD pins of 8 scan flops, whose SCE comes from scan_en through buffers

and fails on a planted netlist in which one scan input reaches a data pin and
another a flop under a different enable
(``tests/cases/scan_inputs/functional_use.v``). ``-through`` serves both the
top, where the partition's pin ends the path, and flat timing, where the path
runs on to the flop inside: with ``-to``, flat timing still reported the hop
(1.91 ns of slack at the first scan flop's SCD, no SPEF), with ``-through``
it reports none. Hold stays checked in both modes.

Testbench
---------

With the parameter in place, ``signoff run signoff/spike_router.toml --only
lock,design,bench,coverage,mutants`` passed: bench 16 of 16, coverage, and
mutants with the three survivors of the earlier runs (``rtl/ahb_slave.sv:78``,
``rtl/secded_decoder.sv:25``, ``rtl/lookup_table.sv:139``).

Third route of the top
----------------------

``make final-top`` from the top's synthesis, with the pop-last local merge,
the scan hops' setup left to the shift mode, and the flow otherwise as on the
second route (four threads before routing, eight for the routed stages). It
took 60 minutes to the final database, pictures and reports included.

The clock tree (``reports/4_1_clock_tree.rpt``)::

   slow: clk_router, 3130 register clock pins, insertion 3.432 to 3.751 ns, mean 3.622 ns, skew 0.319 ns
   slow: tree built, setup WNS -0.402 ns TNS -15.188 ns, hold WNS -0.274 ns TNS -4.162 ns
   slow: repaired and legalized, setup WNS 0.062 ns TNS 0.000 ns, hold WNS 0.060 ns TNS 0.000 ns

Global route, repaired, with no overflow (13.22% of the resources)::

   route: slow: routed globally, setup WNS -1.853 ns TNS -1075.486 ns, hold WNS -0.162 ns TNS -1.063 ns
   route: slow: repaired, setup WNS -0.029 ns TNS -0.029 ns, hold WNS 0.044 ns TNS 0.000 ns

Its ten worst endpoints, all in the local merge, read 0.27 to 0.50 ns better
on the routed layout's extraction (``reports/5_2_estimate.rpt``), as P23
found on the earlier routes, so detailed routing started:

.. list-table::
   :header-rows: 1
   :widths: 60 13 13 14

   * - Endpoint
     - Global route
     - Extracted
     - Gap
   * - ``u_local_merge.g_slot[2].u_slot.held_valid[7]``
     - -0.022
     - +0.422
     - 0.444
   * - ``u_local_merge.g_slot[1].u_slot.held_event[1][123]``
     - +0.033
     - +0.465
     - 0.432
   * - ``u_local_merge.u_stage.tx_data[2]``
     - +0.057
     - +0.553
     - 0.496
   * - ``u_local_merge.g_slot[2].u_slot.held_event[7][6]``
     - +0.049
     - +0.320
     - 0.271

(ten rows in the report; the estimate stage had not rerun in the make run,
because the global route's worst paths were no stage's prerequisite; they are
now, and the table comes from the rerun on the same databases.)

Detailed route: no violation, three antenna rounds for 39, 1 and 1 nets,
then no net over the rule. On the extracted wires::

   route: extracted, slow corner setup WNS 0.226 ns TNS 0.000 ns, hold WNS -0.056 ns TNS -0.439 ns
   route: extracted, fast corner setup WNS 2.507 ns TNS -0.000 ns, hold WNS -0.005 ns TNS -0.005 ns
   route: 21 endpoints miss setup or hold

The 21 were hold misses, most on scan data pins. The sizing round
(``5_3_eco``) and the drive round (``5_4_eco``)::

   eco: routed again and extracted, slow corner setup WNS 0.205 ns TNS 0.000 ns, hold WNS 0.028 ns TNS 0.000 ns
   eco: routed again and extracted, fast corner setup WNS 2.530 ns TNS 0.000 ns, hold WNS 0.028 ns TNS 0.000 ns
   eco: 2 cells added or resized
   eco: routed again and extracted, slow corner setup WNS 0.194 ns TNS 0.000 ns, hold WNS 0.032 ns TNS 0.000 ns
   final: 30963 cells without fill, 5622044 um2 with macros, utilization 69.6%
   final: 0 nets break antenna rules

The final timing reports of both modes (``reports/6_3_timing_*``): func
setup +0.194 ns at slow and +2.529 ns at fast, shift setup +6.029 ns, hold
+0.031 to +0.035 ns everywhere.

Pin order
---------

The local merge's region is sized from its cells, which the pop-last form
grew, and the local port pins are centred over it: they moved 27.84 um west
(``local_rx_data[0]`` from 2,060.64 to 2,032.80 um), in the same order and
pitch. The committed pin order (``handoff/spike_router.pins``) was written
again from the final layout (``make -f scripts/checks.mk pin-order``); the
partition's is unchanged.

Timing model
------------

The top's views are now written in OpenSTA from both levels' final netlists
and parasitics (``flow/spike_router/views.tcl``), with each setup and hold
arc set to the derated figure of that flat session; the abstract comes from
the final database as before (``flow/spike_router/abstract.tcl``). On this
layout ``make timing-model`` passes at every corner::

   timing model: pass slow: the model is optimistic by at most 50 ps (0 arcs over), most optimistic +21 ps at local_tx_data[4] (min rising_edge), largest difference -26 ps at local_tx_data[4] (max rising_edge)
   timing model: pass typ: ... most optimistic +14 ps at local_tx_valid (min rising_edge), largest difference -16 ps at local_tx_data[4] (max rising_edge)
   timing model: pass fast: ... most optimistic +9 ps at local_tx_valid (min rising_edge), largest difference -10 ps at local_rx_ready (max rising_edge)

The setup and hold arcs equal flat timing by construction, since the views
stage computes them in the same flat session that the comparison repeats.

Signoff
-------

A first whole run (``make signoff-top``) reported its slack group as FAIL
only because the pending row ``spike_router:slack`` had nothing left to
cover::

   FAIL  slack        39 of 40 items passed, 77 s
           fail pending/*: nothing fails under the pending row spike_router:slack: remove the row

It was stopped before its DRC, the rows ``spike_router:slack`` and
``spike_router:record`` were removed from ``signoff/pending``, and the whole
run was repeated with ``--record`` (55 minutes, eight threads)::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 3 s
   PASS  structure    7 of 7 items passed, 29 s
   PASS  crossings    7 of 7 items passed, 35 s
   PASS  antenna      1 of 1 items passed, 36 s
   PASS  placement    3 of 3 items passed, 68 s
   PASS  grid         7 of 7 items passed, 72 s
   PASS  parasitics   3 of 3 items passed, 83 s
   PASS  electrical   19 of 19 items passed, 83 s
   PASS  slack        39 of 39 items passed, 84 s
   PASS  equiv        6 of 6 items passed, 85 s
   PASS  corners      12 of 12 items passed, 86 s
   PASS  bench        16 of 16 items passed, 176 s
   PASS  clocks       16 of 16 items passed, 179 s
   PASS  constrained  19 of 19 items passed, 180 s
   PASS  sdc          21 of 21 items passed, 181 s
   PASS  exceptions   3 of 3 items passed, 181 s
   PASS  coverage     3 of 3 items passed, 296 s
   PASS  power        4 of 4 items passed, 300 s
   PASS  routing      6 of 6 items passed, 301 s
   PASS  macros       11 of 11 items passed, 305 s
   PASS  gatesim      24 of 24 items passed, 409 s
   PASS  lvs          11 of 11 items passed, 480 s
   PASS  rtl          6 of 6 items passed, 488 s
   PASS  ir           2 of 2 items passed, 491 s
   PASS  mutants      2 of 2 items passed, 645 s
   PASS  drc          3 of 3 items passed, 2788 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       44 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS spike_router: 30 passed; not applicable: frozen, rebuilt, faults, record

Figures of the run: setup +0.194 ns and hold +0.031 ns (every mode and
corner), power 55.78 mW at typical on the workload, static drop 0.070% (VDD)
and 0.074% (VSS), clock-pin slew 107 ps at typical, port skew 0.198 ns,
30,957 placed cells at the top and 85,776 at both levels, 0 DRC violations.
The exceptions check names the new false path as in need of the project's
proof, which is the own check ``scan-inputs``.

Own checks and hand-off
-----------------------

``make own-checks`` on this layout: 8 passed, 1 failed. Four-state, the nine
scan chains (1,674 to 1,679 flops and 97), scan inputs, both levels' drop
(0.058% + 0.074% = 0.133% against 3%), current density, TopMetal2 spacing,
clock slew and pin order pass. Flat timing passes setup in both modes
(func +0.053 ns at slow, +2.270 ns at fast; shift +6.029 ns) and fails hold::

   flat timing: FAIL func slow: hold worst slack -0.327 ns, total negative -4.9976 ns
   flat timing: FAIL func fast: hold worst slack -0.094 ns, total negative -1.4595 ns

at the local skid's spare data from ``local_rx_data`` (P27), and at fast also
on scan shift paths into the local merge's held entries (-0.09 ns), which the
top's signoff, timing the partitions through their views, reads as met (P29).

``make handoff`` built the package from this layout, with the new timing
views, and its 15 match checks pass against the database that the recorded
run read.

Not run: ``make signoff`` from a clean checkout; the kit's density rules.

Clock tree balanced to the partitions' mean register (P27), second trial
------------------------------------------------------------------------

After the third route's signoff, the clock tree stage was run again on the
same placement with the copy of the partition views whose insertion is that of
the partition's mean register (``flow/spike_router/cts_views.py``), and the
layout was taken through global and detailed route, both routed repair rounds
and the final stage, in a scratch folder with the committed scripts and the
flow's settings. It differs from a make run in two ways: global route ran at
six threads (the flow uses four), and the typical view copy came from an
earlier partition report (insertion 0.890 ns against the 0.847 ns that the
flow now writes). Eight threads for the routed stages, as in the flow.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Slow corner unless named
     - Third route (views as written)
     - Mean-register copy (trial)
   * - top's registers
     - 3.432 to 3.751 ns, mean 3.622 ns
     - 2.729 to 3.127 ns, mean 2.921 ns
   * - partitions' mean register against the top's mean
     - -0.155 ns (slow), +0.137 ns (fast), by the view
     - -0.086 ns (slow), +0.099 ns (fast), by the copy
   * - tree built, before repair
     - -0.402 ns, hold -0.274 ns
     - -0.238 ns, hold +0.040 ns (fast -0.060 ns)
   * - global route, repaired
     - -0.029 ns, hold +0.044 ns
     - -0.026 ns, hold +0.106 ns
   * - detailed route, extracted
     - +0.226 ns, hold -0.056 ns (21 endpoints)
     - +0.270 ns, hold -0.007 ns (slow) and -0.018 ns (fast), 1 endpoint
   * - final
     - +0.194 ns, hold +0.031 ns (fast)
     - +0.270 ns, hold +0.032 ns (fast); 30,536 cells
   * - flat timing, func and shift
     - hold -0.327 ns (slow), -0.094 ns (fast)
     - every check met: func setup +0.053 ns, hold +0.024 ns (slow) and +0.013 ns (fast); shift setup +5.993 ns

The earlier trial from the second route's placement had left 38 nets over
the antenna rule and four shorts; this one routed with no violation. Its flat
timing passes all twelve checks::

   flat timing: pass func slow: hold worst slack 0.024 ns, total negative 0.0000 ns
   flat timing: pass func fast: hold worst slack 0.013 ns, total negative 0.0000 ns
   flat timing: 12 passed, 0 failed

The clock tree stage now reads the copy (``4_1_clock_tree`` in
``flow/spike_router/top.mk``). The layout that signoff passed was built
before that change; the trial layout was not signed off, and the next
``make signoff`` builds and signs off the layout of the changed flow.

The changed flow through make, and its signoff
----------------------------------------------

``make final-top`` then rebuilt the top from the clock tree with the flow of
commit 92e09f8 (four threads before routing, eight for the routed stages).
Its clock tree, global route and detailed route gave the trial's figures to
the picosecond (global route -0.026 ns repaired, extracted +0.270 ns), and
the final stage read setup +0.270 ns and hold +0.032 ns, both modes (shift
setup +5.993 ns). The own checks on this layout, with signoff's extraction:
flat timing passes all twelve checks (func setup +0.053 ns, hold +0.024 ns
at slow and +0.013 ns at fast), and four-state, the nine scan chains, scan
inputs, pin order and TopMetal2 spacing pass.

Its whole signoff run (``--record``) was stopped after 26 groups had passed,
because one group failed::

   FAIL  electrical   17 of 19 items passed, 63 s
           fail slew/func/slow_1p08V_125C: 3 pins over; worst wire6331/A 0.7605 ns (at most 0.75), partition_diode_726/A 0.7605 ns (at most 0.75)

The net is a scan chain hop driven by ``u_link1``'s output pin, and the flow's
own extraction reads it at 0.7605 ns as well. The drive round skipped it,
because it took only nets with a cell as driver; lowering its bound to
0.72 ns changed nothing. The drive round now also buffers a net driven by a
partition output, beside the pin. On this layout's sizing round, a stage run
of the changed drive round into a scratch folder buffered that net::

   eco: chain\[17\] reaches 0.761 ns, buffered beside u_link1
   eco: routed again and extracted, slow corner setup WNS 0.270 ns TNS 0.000 ns, hold WNS 0.033 ns TNS 0.000 ns

and left no pin over 0.75 ns at slow on its extraction.

Signoff of the mean tree
------------------------

``make final-top`` with the changed drive round (commit 3e74823) reran the two
routed repair rounds and the final stage: the sizing round gave the same
figures, and the drive round buffered the hop beside ``u_link1``'s pin. Final:
setup +0.270 ns, hold +0.032 ns. Its whole signoff run with ``--record``::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 3 s
   PASS  structure    7 of 7 items passed, 24 s
   PASS  antenna      1 of 1 items passed, 29 s
   PASS  placement    3 of 3 items passed, 30 s
   PASS  crossings    7 of 7 items passed, 33 s
   PASS  grid         7 of 7 items passed, 52 s
   PASS  parasitics   3 of 3 items passed, 68 s
   PASS  electrical   19 of 19 items passed, 70 s
   PASS  slack        39 of 39 items passed, 71 s
   PASS  corners      12 of 12 items passed, 71 s
   PASS  equiv        6 of 6 items passed, 74 s
   PASS  bench        16 of 16 items passed, 76 s
   PASS  macros       11 of 11 items passed, 97 s
   PASS  clocks       16 of 16 items passed, 120 s
   PASS  constrained  19 of 19 items passed, 120 s
   PASS  exceptions   3 of 3 items passed, 122 s
   PASS  sdc          21 of 21 items passed, 122 s
   PASS  power        4 of 4 items passed, 228 s
   PASS  coverage     3 of 3 items passed, 262 s
   PASS  routing      6 of 6 items passed, 267 s
   PASS  gatesim      24 of 24 items passed, 268 s
   PASS  ir           2 of 2 items passed, 360 s
   PASS  rtl          6 of 6 items passed, 361 s
   PASS  lvs          11 of 11 items passed, 433 s
   PASS  mutants      2 of 2 items passed, 473 s
   PASS  drc          3 of 3 items passed, 2752 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       44 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS spike_router: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup +0.270 ns and hold +0.032 ns in every mode and corner, power
55.00 mW at typical, static drop 0.098583% (VDD) and 0.07425% (VSS), clock-pin
slew 110 ps at typical, 30,531 placed cells at the top and 85,776 at both
levels. Every own check passes on this layout, flat timing with all twelve
checks (hold +0.024 ns at slow and +0.013 ns at fast), and the timing model
stays within 26 ps of flat timing (``make timing-model``).
