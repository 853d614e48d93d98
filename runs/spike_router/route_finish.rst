Finishing rounds of the top's routed repair
===========================================

The top of dfcde8c ended its drive round (``5_4_eco``) at::

   eco: routed again and extracted, slow corner setup WNS -0.862 ns TNS -13.591 ns, hold WNS 0.064 ns TNS 0.000 ns
   eco: routed again and extracted, fast corner setup WNS 2.366 ns TNS 0.000 ns, hold WNS 0.001 ns TNS 0.000 ns
   eco: 24 slew, capacitance or fanout misses, 100 endpoints miss setup or hold

and its signoff run failed setup (-0.862 ns), pin slew (16 pins, worst
``u_local_lookup.request_wdata[28]`` D at 1.688 ns) and register clock pin
slew (244 ps at typical on ``u_local_lookup.u_table.stage1_index[1]``), as
well as the shift mode's ``scan_en`` hold and the router reset's crossings,
which were constraint and configuration faults (review rows P40 and P41).
The figures below were read in OpenSTA sessions outside the flow on each
round's database and its own extraction, and in the rounds' logs
(``build/spike_router/logs/5_5_eco.log`` and ``5_6_eco.log``).

Causes
------

Setup. The worst path, ``u_local_lookup.u_table.captured[76]`` to
``result_target[2]``, carried four ``sg13g2_dlygate4sd3_1`` cells of
global route's hold repair (0.645, 0.663, 0.880 and 0.894 ns at slow). Its
capture register now takes its edge 0.49 ns before the launch register's
(the drive round stepped the branch buffer ``clkbuf_3_6_3_clk_router_regs``
up to ``sg13g2_buf_16``), so hold through those cells stood at 1.05 to
1.19 ns. Eleven hold cells on failing paths had 0.64 to 1.19 ns of hold
slack through them.

Clock pin slew. The drive round had stepped that branch buffer up for one
register, ``stage1_index[1]``, which sits on the 1.1 mm branch net itself;
the net's wire, not the driver, set its 244 ps.

Pin slew. The drive round had buffered each slow net beside its driver. On
the nets of the AHB write data to ``u_spine2`` and the lookup's request
(``net5023``, ``net5017``, ``net7628``) the new ``sg13g2_buf_4`` drove 640 to
900 um of wire, and the far pins still saw 1.06 to 1.69 ns. The memories'
data pins allow 0.595 ns in their views, and seven of them were over by
up to 0.08 ns.

First finishing round (``5_5_eco``, commit 800e7b8)
-----------------------------------------------------

``flow/spike_router/eco_finish.tcl``, sourced by the routed round with
``ECO_REPAIR = finish``: a clock buffer beside each register clock pin over
140 ps at typical; a buffer halfway between the driver and the pins over
0.70 ns (0.55 ns at a memory pin), driving those pins; on each path that
misses setup, each hold cell takes the fastest of ``sg13g2_buf_1`` and the
delay cells that leaves 0.1 ns of hold slack through it at every corner,
timed after the swap; then the sizing round's resizing. It buffered three
clock pins, split 24 nets and made 23 hold cells ``sg13g2_buf_1``, for
example::

   eco: u_local_lookup.u_table.stage1_index[1]$_DFF_P_/CLK at 0.244 ns at typical on clknet_3_6_3_clk_router_regs, buffered beside it
   eco: net5023 reaches 1.688 ns, 3 of its pins split off at (3654.0, 820.2)
   eco: hold8611 from sg13g2_dlygate4sd3_1 to sg13g2_buf_1 on the path to u_local_lookup.u_table.result_target[2]$_DFF_P_/D, hold slack 1.060 to 0.853 ns through it

A first version removed the hold cells where the slack allowed. A removal
joins two nets, and inside the round's incremental global route the joined
net's old route no longer reached the pin: the stage stopped with
``[ERROR GRT-0703] No segment was found in the routing that connects to the
pin position``. The cells are swapped instead, which keeps every net.

Right after the swaps the slack summary read -5.118 ns at slow, from nets
that the session had not yet estimated again; the resizing that follows
estimates them, and its own report (22 cells resized, 36 pin swaps) ended
at -0.008 ns. Then::

   eco: repaired, changed nets estimated, slow corner setup WNS -0.008 ns TNS -0.008 ns, hold WNS 0.064 ns TNS 0.000 ns
   eco: 75 cells added or resized
   eco: 163 nets to route again
   eco: routed again and extracted, slow corner setup WNS -0.285 ns TNS -13.563 ns, hold WNS 0.065 ns TNS 0.000 ns
   eco: routed again and extracted, typ corner setup WNS 1.854 ns TNS 0.000 ns, hold WNS 0.059 ns TNS 0.000 ns
   eco: routed again and extracted, fast corner setup WNS 2.365 ns TNS 0.000 ns, hold WNS 0.021 ns TNS 0.000 ns
   eco: 9 slew, capacitance or fanout misses, 127 endpoints miss setup or hold

The detailed route ended with no violations. The final stage's timing of
this database (``6_3_timing``) read register clock pin slew at most
0.131 ns at typical, and hold +0.065 ns at slow and +0.021 ns at fast in both
modes; setup in the shift mode +6.149 ns.

The remaining setup misses are the local merge's slot 3: 33 of its
``held_event[7]`` registers and others at -0.07 to -0.285 ns, with the
lookup's ``bus_out_data[31]``, queue count and entries and one memory
``A_WEN`` at -0.14 to -0.21 ns. The worst, from
``g_slot[3].u_slot.arrival_event[28]``, was -0.192 ns on the drive round's
database; this round's reroute of the leaf net in front of the slot's store
gate lightened it from 0.386 to 0.301 pF, the balancing buffer behind it
(``gate_balance_4_17775_0``) fell from 0.591 to 0.449 ns, and the store
registers' edge came 0.166 ns earlier. Grouped by clock gate, the slot's
arrival registers launch at -0.285 ns while their captures keep 2.420 ns,
and its store registers capture at -0.285 ns while their own paths keep
0.307 ns and their hold 0.265 ns: the arrival registers are clocked at
4.77 ns and the store registers at 4.05 ns, against a mean of 4.44 ns.

Second finishing round (``5_6_eco``)
------------------------------------

``flow/spike_router/eco_skew.tcl`` runs first in this round. For each clock
gate whose registers miss setup (here within 0.3 ns), and whose clock comes
from a cell that clocks the gate alone, that cell takes the tree buffer or
delay cell that gives the best of the registers' worst capture and launch
setup slack, timed after the swap, while their hold and the gate's own
checks keep 0.1 ns. The finishing steps follow, with the sizing to a
0.3 ns margin. The swaps::

   eco: u_local_lookup.u_table.g_bank\[0\].u_capture_gate.u_cell (64 registers) clocked through gate_balance_0_16415_0, sg13g2_buf_4 to sg13g2_buf_8: capture 1.280 to 1.236 ns, launch 0.236 to 0.685 ns, hold 1.693 to 1.710 ns
   eco: u_local_merge.g_slot\[1\].u_slot.u_arrival_gate.u_cell (32 registers) clocked through gate_balance_2_17176_0, sg13g2_buf_4 to sg13g2_buf_8: capture 4.264 to 4.231 ns, launch -0.092 to -0.056 ns, hold 0.490 to 0.504 ns
   eco: u_local_merge.g_slot\[2\].u_slot.u_store_gate.u_cell (264 registers) clocked through gate_balance_3_17476_0, sg13g2_buf_4 to sg13g2_buf_8: capture 0.085 to 0.055 ns, launch -0.057 to -0.024 ns, hold 0.262 to 0.262 ns
   eco: u_local_merge.g_slot\[3\].u_slot.u_store_gate.u_cell (264 registers) clocked through gate_balance_4_17775_0, sg13g2_buf_4 to sg13g2_dlygate4sd2_1: capture -0.285 to -0.150 ns, launch 0.307 to 0.252 ns, hold 0.265 to 0.212 ns
   eco: u_local_merge.u_stage.u_tx_gate.u_cell (32 registers) clocked through gate_balance_5_17843_0, sg13g2_buf_4 to sg13g2_dlygate4sd2_1: capture 0.070 to 0.262 ns, launch 3.257 to 3.045 ns, hold 0.201 to 0.115 ns

A first start of this round offered no cell slower than
``sg13g2_dlygate4sd2_1``; it was stopped and started again with
``sg13g2_dlygate4sd3_1`` in the list, which slot 3's store gate did not take
either. As in the first round, the slack summary right after the swaps read
far below the truth (-9.088 ns, TNS -1,503.6 ns at slow) until the resizing
estimated the changed nets again; the resizer found 788 endpoints under the
0.3 ns margin and ended at +0.260 ns. Then::

   eco: repaired, changed nets estimated, slow corner setup WNS 0.260 ns TNS 0.000 ns, hold WNS 0.065 ns TNS 0.000 ns
   eco: 104 cells added or resized
   eco: 343 nets to route again
   eco: routed again and extracted, slow corner setup WNS -0.446 ns TNS -3.134 ns, hold WNS 0.069 ns TNS 0.000 ns
   eco: routed again and extracted, typ corner setup WNS 1.846 ns TNS 0.000 ns, hold WNS 0.071 ns TNS 0.000 ns
   eco: routed again and extracted, fast corner setup WNS 2.357 ns TNS 0.000 ns, hold WNS 0.032 ns TNS 0.000 ns
   eco: 9 slew, capacitance or fanout misses, 37 endpoints miss setup or hold

Slot 3's store registers now miss by at most 0.09 ns (32 endpoints), and the
worst paths are the lookup's launch stage: ``u_table.result_delay[1]`` to
``u_launch.bus_out_data[31]`` at -0.446 ns and to the queue entries'
``stored[31]`` at -0.19 to -0.41 ns, a chain of 24 single-strength gates
(``sg13g2_xor2_1``, ``o21ai_1``, ``nand3_1``) with slews up to 0.64 ns,
which read -0.21 ns after the first round. The round's estimate was 0.7 ns
better than its routed and extracted result: the nets that a round changes
are estimated from their placement with the top's wire table, and in the
crowded spine their new routes come out longer. Both rounds lost 0.28 to
0.7 ns that way, so sizing on estimates does not converge here; what is
left needs the routed nets' own parasitics in the repair, or logic
restructured on that path, and neither was done.

The rounds built again
----------------------

The top's routed rounds were built again from the flow of 629776e, at eight
threads, on the detailed route of the same flow (extracted at -2.077 ns, TNS
-40.29 ns, as recorded). The rounds did not repeat the recorded figures; the
cause was not looked into. The flow's own lines at slow, routed again and
extracted:

========================  ============================  ============================
Round                     recorded                      built again
========================  ============================  ============================
first routed round        -0.383 (TNS -10.0), +0.059    -0.410 (TNS -10.82), +0.079
drive round               -0.862 (TNS -13.6), +0.064    -0.801 (TNS -13.25), +0.075
first finishing round     -0.285 (TNS -13.56), +0.065   -0.343 (TNS -11.66), +0.061
second finishing round    -0.446 (TNS -3.13), +0.069    -0.107 (TNS -1.89), +0.097
========================  ============================  ============================

The first finishing round's detailed route took over three hours, most of it
one router worker in the maze search of a single net; the whole round ran
from about 05:00 to 08:38 of the build. The second finishing round then took
29 minutes and ended at -0.107 ns (TNS -1.887 ns), hold +0.097 ns at slow
and +0.039 ns at fast, against the recorded -0.446 ns.

Round on the route's own extraction (``5_7_eco``)
-------------------------------------------------

This round was written to take the place of the second finishing round, on
the first finishing round's database (``5_5_eco``). The second round's
summary right after its swaps of clock drivers read -9.088 ns, so its sizing
is judged on a session whose timing is not the layout's (the fourth trial
below shows the same after ``eco_skew.tcl``'s swaps); in the recorded run it
took the routed top from -0.285 to -0.446 ns, but built again from
629776e's flow it took it from -0.343 to -0.107 ns (below). The round is
defined in ``flow/spike_router/top.mk`` but is not part of the build, and it
has not run to its end on the release layout: its run on the rebuilt first
finishing round's database was stopped in its first pass to give the cores
to the final stages

``flow/spike_router/eco_routed.tcl`` changes only the masters of cells, so
every net keeps the parasitics that the last round extracted while the round
times its changes: on each path under the margin, a hold cell takes a faster
delay cell or ``sg13g2_buf_1`` while 0.1 ns of hold stays through it, and any
other logic cell off the clock nets takes a larger drive of its own function,
where the endpoints' shortfall against the margin falls by 5 ps or more, the
worst setup slack does not fall, hold stays at least at the smaller of its
value and 0.05 ns at every corner, no slew or capacitance limit is newly
missed, and the cell's row has free sites for it within 20 um. The cells
between slide aside by what it takes; the nets of every changed or moved
cell are routed again and extracted.

Trials, each outside the build with five threads, on the flow of 629776e:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Trial
     - Result
   * - first routed round's database (``5_3_eco``, -0.410 ns, TNS
       -10.82 ns), margin -0.20 ns (12 endpoints), cells placed by the
       legalizer
     - 9 cells changed, -0.309 ns (TNS -8.002 ns) on the extraction; 8
       cells moved, one 94.50 um; routed and extracted -0.317 ns (TNS
       -7.741 ns)
   * - the same, a cell that the legalizer moves more than 5 um given its
       old master back
     - 6 of the 9 went back (7.56 to 94.50 um); -0.379 ns on the
       extraction: the rows round the lookup's cells are full
   * - the same, a larger cell given free sites of its own row within
       10 um, the cells between sliding aside
     - 9 cells changed, -0.376 ns (TNS -9.249 ns) on the extraction, 10
       cells moved at most 2.40 um, 35 nets routed again with no
       violation; routed and extracted -0.372 ns (TNS -9.204 ns)
   * - drive round's database (``5_4_eco``, -0.801 ns), ``eco_skew.tcl``'s
       swaps of clock gates' drivers first, then a leaf clock buffer swap
       for each failing register
     - right after the five gate swaps the session read -9.266 ns (TNS
       -1,553.6 ns), as the finishing rounds' summaries had after theirs;
       after a clock cell changes, the session's timing is not the
       layout's, so the round swaps no cell on a clock net

   * - drive round's database, the round as it now stands (no clock cell
       swapped), margin 0.15 ns, four passes
     - pass 1: 88 cells changed, -0.801 to -0.572 ns (TNS -13.247 to
       -0.572 ns, one endpoint left); pass 2 one more cell, pass 3 none.
       The stage then stopped in its legalization (``DPL-0033``, one
       overlap): the legalizer had moved no cell (0.0 um displacement), but
       the check measured each cell's move from its place before the round
       rather than from the place that its row's room gave it, took two
       cells slid 5.76 and 8.16 um for legalizer moves, and set every changed
       cell back to its old place, where the larger ones overlapped. The
       check now measures from the room's place and sets a cell given its
       old master back there.
   * - the same, with that check, one pass
     - 88 cells changed in the pass, -0.572 ns (TNS -0.572 ns) on the
       extraction; the legalizer moved none; 173 cells moved by the rows'
       room, at most 8.16 um; 538 nets routed again with no violation and
       no antenna; routed and extracted -0.592 ns (TNS -0.592 ns, one
       endpoint), hold +0.079 ns at slow and -0.022 ns at fast, as the
       drive round's database had before the round

The routed and extracted result came within 8, 4 and 20 ps of the round's own
timing in the first, third and last trials, where the sizing rounds on estimates
had lost 0.28 to 0.70 ns. In two of the trials ``global_route
-start_incremental`` also wrote a copy of the congestion report (39,701
bytes, as the stage's own report) into the working folder, under a name of
stray bytes and once under the name ``global_route -start_incremental``.
