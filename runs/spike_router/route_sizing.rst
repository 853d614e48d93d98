Routed top without the scan hop bound
=====================================

These runs took the top from the placement of ba8f8b5 through the clock tree,
global route and detailed route again with the flow of 5404829, which dropped
the flow's bound on the scan hops between partitions (finding P25), and then
tried three kinds of routed repair on the result. They ran at eight threads
for the make stages and at four to six for the trials. The trials' scripts
are the committed ones named below, run outside make into scratch folders.

Global and detailed route
-------------------------

Global route repaired the hops with the rest (slow corner, ``5_1_global_route``)::

   route: slow: routed globally, setup WNS -2.143 ns TNS -1406.697 ns, hold WNS 0.001 ns TNS 0.000 ns
   route: slow: repaired, setup WNS -0.907 ns TNS -427.453 ns, hold WNS 0.046 ns TNS 0.000 ns
   route: repaired: Total          3117058        425796           13.66%             0 /  0 /  0

The ten worst endpoints there were the local merge's held entries
(``reports/5_1_worst_paths.txt``). Detailed routing took 39 minutes, and
three antenna rounds left no net over the rule. On the extracted wires::

   route: extracted, slow corner setup WNS -0.461 ns TNS -85.361 ns, hold WNS 0.014 ns TNS 0.000 ns
   route: extracted, typ corner setup WNS 1.280 ns TNS 0.000 ns, hold WNS 0.001 ns TNS 0.000 ns
   route: extracted, fast corner setup WNS 2.292 ns TNS 0.000 ns, hold WNS -0.026 ns TNS -0.155 ns
   route: 533 endpoints miss setup or hold

Global route had read the hops as met, but on the extracted wires they were
the worst paths again, at every partition but the last::

                            4.237    4.237   clock clk_router (fall edge)
                            1.943    6.180   clock network delay (propagated)
                   0.128    0.000    6.180 v u_link1/clk_router (link_partition)
     2    0.097    0.611    3.418    9.598 ^ u_link1/scan_out[6] (link_partition)
     1    0.129    0.141    0.363    9.977 ^ wire6612/X (sg13g2_buf_8)
     1    0.128    0.071    0.188   10.199 ^ wire6611/X (sg13g2_buf_16)
     2    0.143    0.070    0.159   10.391 ^ wire6610/X (sg13g2_buf_16)
                   0.112    0.045   10.437 ^ u_link2/scan_in[6] (link_partition)
                            1.738   10.212   clock network delay (propagated)
                                    -0.446   slack (VIOLATED)

The partition's scan output leaves a weak cell inside it: the view gives
2.73 ns from the falling clock at 1 fF and 3.02 ns at 65 fF, and here it
drives 97 fF of wire to the first repeater that global route placed. The
receiving partition is clocked 0.205 ns before the sending one, which the
hop also pays.

Repair on the extracted reference (P26)
---------------------------------------

The routed repair now reads its constraints through
``flow/common/extracted_sdc.tcl``, which reads the extraction before the
constraints, so that ``at_mean_arrival`` picks its reference register on the
extracted wires as signoff does. On the layout that signoff last ran
(``runs/spike_router/route_spine.rst``) the repair stage then read what
signoff read::

   eco: extracted, slow corner setup WNS -0.923 ns TNS -118.463 ns, hold WNS -0.152 ns TNS -0.893 ns
   signoff: setup/func/slow_1p08V_125C: -0.92311 ns, 633 endpoints, 118.4 ns in all
   signoff: output_hold/func/slow_1p08V_125C: -0.15799 ns

and its hold round mended the output hold misses on ``link3_tx_data``. On
the new route the same reading found hold misses of -0.143 ns at slow,
-0.091 ns at typical and -0.062 ns at fast, which the flow's own extraction
reading (``route: extracted`` above, constraints read first) had not shown.

Sizing rounds
-------------

A round with ``ECO_REPAIR = size`` runs the resizer for setup with only
``sizeup`` and ``swap`` moves (no buffering, cloning or buffer removal), then
hold repair, legalizes only the changed cells and routes their nets again.

.. list-table::
   :header-rows: 1
   :widths: 30 23 23 24

   * - Slow corner
     - Layout of ``route_spine``
     - New route
     - New route, pin buffers
   * - extracted, before the round
     - -0.923 ns (TNS -118.5 ns)
     - -0.461 ns (TNS -85.4 ns)
     - -0.461 ns (TNS -85.4 ns)
   * - after pin buffers, estimated
     -
     -
     - -0.525 ns (TNS -86.4 ns)
   * - resized and hold repaired, estimated
     - -0.323 ns (TNS -8.5 ns)
     - -0.446 ns (TNS -7.3 ns)
     - -0.476 ns (TNS -5.9 ns)
   * - cells added or resized, nets routed again
     - 435, 902
     - 379, 873
     - 374, 844
   * - routed again and extracted
     - -0.524 ns (TNS -63.6 ns)
     - -0.466 ns (TNS -55.3 ns)
     - -0.471 ns (TNS -51.6 ns)
   * - hold after the round (slow, fast)
     - +0.025, +0.025 ns
     - +0.037, +0.027 ns
     - +0.037, +0.029 ns
   * - worst path after the round
     - scan hop into ``u_link2/scan_in[6]``
     - scan hop into ``u_link2/scan_in[6]``
     - local merge, slot 1's store gate enable

Unlike the full repair round of the earlier layout, which made it worse once
its nets were routed (-0.523 to -0.830 ns), a sizing round holds or improves
the routed figure and more than halves TNS. Its estimate is 0.02 to 0.2 ns
optimistic. A second sizing round on the first column's result read
-0.524 ns (TNS -7.3 ns) on its estimate; it was stopped before routing to free
the cores. The middle column's stage ended in an error after it had written
its database, because its script was edited while it ran; its figures stand
as a trial only.

The third column buffers, beside the pin, every partition output whose paths
miss setup (``ECO_PIN_BUFFER_CELL = sg13g2_buf_8``): 14 scan outputs of
``u_link0`` to ``u_link2``. The hop above then read -0.081 ns, and the worst
paths are the local merge's::

                            4.448    4.448   clock network delay (propagated)
                   0.082    0.000    4.448 ^ u_local_merge.g_slot[1].u_slot.arrival_event[21]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
   ...
                   0.033    0.005   11.816 ^ u_local_merge.g_slot[1].u_slot.u_store_gate.u_cell/GATE (sg13g2_slgcp_1)
                            2.989   11.463   clock network delay (propagated)
                                    -0.471   slack (VIOLATED)

The store gate of a slot is clocked 1.46 ns before the registers that launch
its enable, because it drives the slot's whole held array (up to eight
sinks a buffer), and its enable, the slot's pop decision, takes 7.4 ns at
slow. Next come the held entries themselves (-0.36 ns). Neither resizing nor
a pin buffer reaches this; it needs the gate split per entry or the pop
decision moved ahead of the gate (P24). The flow's ``5_3_eco`` now runs the
third column's round.

Drive round
-----------

Signoff of the sizing round's layout (below) found two pins 5 ps over the
constraints' 0.75 ns transition at slow, on a net driven by
``sg13g2_xor2_1`` over 180 um, and one register clock pin at 161 ps at
typical, hung directly on a branch net of 0.305 pF behind a
``sg13g2_buf_8``. The drive round (``5_4_eco``, ``ECO_REPAIR = drive``)
reads each register clock pin's slew at typical, upsizes the buffer behind
any over 140 ps, and buffers beside its driver every net over 0.75 ns at any
corner::

   eco: u_local_lookup.u_table.bank_read[1]$_DFF_PN0_/CLK at 0.161 ns at typical, clkbuf_5_27_1_clk_router_regs from sg13g2_buf_8 to sg13g2_buf_16
   eco: u_local_lookup.u_table.corrected\[12\] reaches 0.755 ns, buffered beside _28263_
   eco: 3 cells added or resized
   eco: 6 nets to route again
   eco: routed again and extracted, slow corner setup WNS -0.471 ns TNS -51.618 ns, hold WNS 0.037 ns TNS 0.000 ns
   eco: routed again and extracted, fast corner setup WNS 2.371 ns TNS 0.000 ns, hold WNS 0.031 ns TNS 0.000 ns
   final: 30558 cells without fill, 5622186 um2 with macros, utilization 69.6%
   final: 0 nets break antenna rules

Clock tree balanced to the partitions' mean (P27)
-------------------------------------------------

The tree builder balances the top's registers against the views'
``max_clock_tree_path``, the insertion to the partition's latest register.
Flat timing of the signed-off layout at fast (``sta`` with both levels'
netlists and signoff's SPEF) put the partitions' 10,320 registers at a mean
of 1.390 ns and the top's 3,132 at 1.706 ns, and the partition's own final
timing gives 0.627 ns (slow) and 0.309 ns (fast) between its latest register
and its mean. A trial gave the clock tree stage a copy of the views whose
insertion is that of the mean register (``flow/spike_router/cts_views.py``),
from the same placement:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Slow corner (``4_1_clock_tree.rpt``)
     - Views as written
     - Mean-register copy
   * - top's registers
     - 3.601 to 4.210 ns, mean 3.941 ns
     - 3.004 to 3.618 ns, mean 3.295 ns
   * - memories
     - 0.974 ns ahead of the mean
     - 0.718 ns ahead of the mean
   * - partitions' mean register against the top's mean
     - -0.868 ns (-0.241 ns by the view)
     - -0.208 ns
   * - after the tree's repair
     - -0.162 ns, hold +0.054 ns
     - -0.200 ns, hold +0.064 ns
   * - global route after repair
     - -0.907 ns (TNS -427.5 ns), hold +0.046 ns
     - -0.923 ns (TNS -518.0 ns), hold -0.175 ns

At fast the partitions' mean register came 0.037 ns after the top's. The
hold misses at global route appeared at all three corners in the flow's
three-corner session; a session with the slow corner alone, on the same
database, found none below +0.01 ns. Their cause was not found. The trial's
detailed route ended with no violation, but 38 nets broke the antenna rule
(none on the route of the views as written), and the router's second pass
after the diodes went in kept 4 shorts on Metal2 to Metal4 through eight
further iterations. The trial was stopped there twice, after 70 minutes at
six threads and after 75 minutes at eight, so it has no extracted figure. The flow does not take the copy yet
(``TOP_CTS_VIEWS`` in ``flow/spike_router/top.mk`` is defined but not named by
the clock tree stage), and P27 stays open.

Flat timing of the routed top (own check ``flat-timing``, final netlists of
both levels with signoff's SPEF) shows the offset at the local port::

   flat timing: FAIL func slow: hold worst slack -0.342 ns, total negative -6.1234 ns
   flat timing: FAIL func fast: hold worst slack -0.147 ns, total negative -3.2920 ns

                            3.254    3.254   clock network delay (propagated)
   0.000    3.254 v input external delay
   0.007    3.261 v local_rx_data[26] (in)
   ...
                            4.366    4.366   clock network delay (propagated)
            4.416 ^ u_local_lookup.u_skid.spare_data[26]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)

The input counts from a register at 3.254 ns, near the mean of all
registers, while the skid register that captures it, a top register, is
clocked at 4.366 ns.

Whole signoff run of the sizing round's layout
----------------------------------------------

``make signoff-top`` on the layout of ``5_3_eco`` (flow of 055b957 without the
drive round) passed 26 groups, hold among them, and failed these (signoff's
lines)::

   FAIL  antenna      1 of 2 items passed
         fail pending/*: nothing fails under the pending row spike_router:antenna: remove the row
   FAIL  electrical   17 of 19 items passed
         fail slew/func/slow_1p08V_125C: 2 pins over; worst wire3956/A 0.7546 ns (at most 0.75), _28263_/X 0.7544 ns (at most 0.75)
   OPEN  slack        38 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.47118 ns (at least 0), u_local_merge.g_slot[1].u_slot.arrival_event[21]$_DFF_P_/Q to u_local_merge.g_slot[1].u_slot.u_store_gate.u_cell/GATE; 452 of 7548 endpoints miss, by 51.58 ns in all
   OPEN  clocks       14 of 16 items passed
         fail slew/func/typ_1p20V_25C: 161.12 ps (at most 150), u_local_lookup.u_table.bank_read[1]$_DFF_PN0_/CLK; 1 of 3227 pins over
   SIGNOFF FAIL spike_router (not signed off): 26 passed; failed: antenna, electrical; open: slack, clocks, record

The antenna row was removed, since no net breaks the rule any more. DRC
passed in 3,107 s (density not checked), and so did LVS, routing,
equivalence, crossings, power, IR, the gate-level bench, coverage and
mutants. The flow's own final timing (``6_3_timing_func_slow``) read the same
setup figure, -0.471 ns and TNS -51.576 ns.

Own checks on this layout: scan chains (nine chains, 1,674 to 1,679 flops
and 97, each shifted end to end through the pin buffers), four-state and
TopMetal2 spacing pass. Flat timing fails as described under P27 above, with
func setup at -0.471 ns at slow, the same path as signoff's.

Whole signoff run of the drive round's layout
---------------------------------------------

``make signoff-top`` on the final layout of 055b957 (through ``5_4_eco``), with
the testbench of 0ca2a79::

   OPEN  slack        38 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.47118 ns (at least 0), u_local_merge.g_slot[1].u_slot.arrival_event[21]$_DFF_P_/Q to u_local_merge.g_slot[1].u_slot.u_store_gate.u_cell/GATE; 452 of 7548 endpoints miss, by 51.58 ns in all
   FAIL  electrical   19 of 20 items passed
         fail pending/*: nothing fails under the pending row spike_router:electrical: remove the row
   FAIL  clocks       16 of 17 items passed
         fail pending/*: nothing fails under the pending row spike_router:clocks: remove the row
   PASS  drc          3 of 3 items passed, 3080 s
   SIGNOFF FAIL spike_router (not signed off): 27 passed; failed: clocks, electrical; open: slack, record

Electrical and clocks failed only on their pending rows, which were then
removed; ``signoff run --only electrical,clocks`` afterwards passed both
(19 of 19 and 16 of 16). Signoff's figures for the run: hold slack
+0.031 ns (fast), register clock-pin slew 118 ps at typical, port skew
0.142 ns, clock latency 4.07 ns and skew 0.570 ns, static drop 0.111%,
55.3 mW, 30,552 placed cells in the top and 84,946 in all levels. Setup is
the only check that the top still misses, and no routed repair round reached
its cause (P24).

Own checks on this layout: flat timing fails as before (func setup
-0.471 ns, hold -0.342 ns at slow and -0.147 ns at fast, P27); the pin order
and the hand-off package match the run's database (``make handoff``,
15 checks, verdict of the run FAIL).
