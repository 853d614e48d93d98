Top-level global route with the spine stage
===========================================

These runs took the top with the spine stage through placement by regions, the
clock tree and global route with repair, with three corners (slow, typical and
fast) and the top's own wire table for the estimates. None went on to detailed
routing, because none came near meeting timing at global route.

Layer of the long nets
----------------------

Two trials from one clock tree database (netlist of commit 9fe7f64, the
partition's wire table) compared the router's default layer assignment with
its resistance-aware mode on the 10% most critical nets. The default put 66%
of the wire of the nets of 1 mm or more on Metal5 and 28% on Metal3. The
resistance-aware route was 0.07 ns better before repair (-1.338 against
-1.409 ns) but its incremental route after repair ended in congestion::

   [ERROR GRT-0116] Global routing finished with congestion.

The flow keeps the default assignment (``ROUTE_LAYER_ARGS`` empty). In the
flow's later runs 70% to 72% of the long nets' wire is on Metal5::

   route: all: 665 nets of 1 mm or more, 765115 um of wire
   route: all: long nets on Metal3       188100 um,  24.6%
   route: all: long nets on Metal5       535385 um,  70.0%

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Run (commit)
     - Setup WNS before repair (ns)
     - After repair (ns)
     - TNS after repair (ns)
     - Worst endpoints
   * - spine stage, regions, top's wire table (7dac2a7)
     - -2.880
     - -1.185
     - -722.0
     - reset recovery into the far spine registers (-0.721), local merge
       slot head to output stage (-1.193)
   * - spine data without reset, 50 um clusters (c562b7c)
     - -2.818
     - -1.266
     - -633.7
     - local merge (-1.266), reset recovery into the local merge's wait
       counters (-0.856)
   * - fanout trees, clock gates balanced (494da67)
     - -3.096
     - -0.774
     - -170.0
     - local merge slot head to output stage (-0.774), a shift path between partitions timed in the functional mode (-0.763); reset recovery +2.467
   * - local port pins centred over the local region (63cdd28)
     - -3.428
     - -0.850
     - -202.7
     - shift paths between partitions timed in the functional mode (-0.850),
       local merge slot head to output stage (-0.781)
   * - transitions held to 0.75 ns (8246171)
     - -2.143
     - stopped
     -
     - the router stopped inside setup repair (see below); repair after the
       route started from -1.800 ns (TNS -1,210 ns)
   * - shift paths bounded, repair in two sessions (ba8f8b5)
     - -2.158
     - -0.919
     - -442.9
     - local merge slot head to held valid and store enable (-0.919); hold
       +0.027 ns; no overflow
   * - no bound on the scan hops, repair in two sessions (flow of 12b5290,
       constraints without the hop bound)
     - -2.143
     - -0.907
     - -427.5
     - local merge arrival registers to held entries (-0.907); the scan hops
       between partitions repaired out of the worst paths; hold +0.030 ns

Hold after repair was +0.04 to +0.08 ns at every corner in every run, with no
overflow.

Diagnosis
---------

Two paths carried the misses. The reset recovery from the top's retiming
register ran through a chain of the resizer's smallest buffers (nine
``sg13g2_buf_1`` in a row, slews to 1.2 ns) to about 3,000 reset pins across
6 mm (finding P21). The local merge's worst paths launch from a slot head,
whose registers sit behind a clock gate, and end at the output stage, which
has none; the launch clock arrived 0.69 to 0.74 ns after the capture clock
(finding P20), and one ``sg13g2_o21ai_1`` in the output selection drove
0.10 pF (1.25 ns) that repair did not buffer::

   1    0.103    1.619    1.251   11.919 ^ _29980_/Y (sg13g2_o21ai_1)
                            4.648    4.648   clock network delay (propagated)
                            3.913   12.387   clock network delay (propagated)

With the fanout trees the reset recovery has 2.47 ns to spare, and with the
clock gates balanced the register skew fell to 0.489 ns at slow. The worst
local merge path still launches 0.68 ns late against its capture and crosses
470 um from the merge choice (x = 2,052 um) to the output stage by the local
port pins at the region's east end (x = 2,628 um) on one ``sg13g2_o21ai_1``
(0.113 pF, 1.35 ns). The next run centres the local port pins over the local
region.

Centring the pins did not remove the long choice wire: the worst local merge
path now runs through one ``sg13g2_a22oi_1`` driving 0.116 pF (1.19 ns), and
its launch came 0.74 ns after its capture, because this tree's register skew
was 0.655 ns at slow (the second balancing pass found no earlier tap). Both
single-strength drivers left a slew of 1.5 ns, within Liberty's 2.5 ns, so
neither repair buffered them. The next run holds every transition to
0.75 ns in the constraints (commit 8246171).

With that limit, placement repair ended at +0.048 ns (against -0.254 ns
before), the tree's register skew was 0.610 ns, and the route before repair
read -2.143 ns (TNS -1,407 ns) against -3.428 ns. Setup repair after the route
then stopped on an error of the incremental router, with a usage that looks
like a wrapped counter::

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (221, 146) usage=65535 limit=3400

The stage wrote no database. The cause inside the router was not found in this
session, so no figure after repair stands for this run.

The router's errors
-------------------

Two trials from the clock tree database of 8246171, with the shift paths
bounded, separated the repairs. With drive repair and timing repair each in an
incremental session of its own, both repairs ran (setup -0.878 ns after
repair), and no usage wrapped, but the incremental route that ended the timing
session stopped::

   [ERROR GRT-0116] Global routing finished with congestion.

The same repair with no incremental session had not finished after 60 minutes
and was stopped. The flow now ends each incremental session even when its
route is congested, then routes every net again (15 s, no overflow), and the
routed repair does the same. The run of ba8f8b5 went through this way::

   route: slow: repaired, setup WNS -0.919 ns TNS -442.891 ns, hold WNS 0.027 ns TNS 0.000 ns
   route: repaired: Total          3117058        425009           13.63%             0 /  0 /  0

Clock arrivals at placement and at global route
-----------------------------------------------

The tree of ba8f8b5 was timed once on the placement estimate and once on the
global route (slow corner, latest arrival). Every register arrives about
0.5 ns later on the routed estimate, the spread inside the local merge widens
from 0.29 to 0.51 ns, and the two gated branches that the balancing could not
bring forward (slot 1's arrival registers and slot 3's held entries) stay
0.2 ns behind the rest:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - Registers
     - Placement, mean (ns)
     - Global route, mean (ns)
   * - local merge, output stage and counters
     - 3.901
     - 4.442
   * - slot 0 held entries (gated)
     - 4.011
     - 4.631
   * - slot 1 arrival registers (gated)
     - 4.180
     - 4.787
   * - slot 3 held entries (gated)
     - 4.178
     - 4.789
   * - spine 0 to 3
     - 3.780 to 3.864
     - 4.282 to 4.407
   * - partition clock pins
     - 1.643 to 1.857
     - 1.851 to 2.150

A trial that let a late gate tap any nearby tree net of fewer than eight sinks
(within 300 um) made the balance worse (registers behind gates up to 0.452 ns
from the mean, against 0.214 ns) and was dropped. After repair the worst path
launches from slot 3's held entries at 4.763 ns and is captured by an ungated
register at 4.017 ns (early, derated), with no reconvergence credit: the two
branches part at the clock port, so the 5% derate applies to the whole
insertion on both sides.

Gates on the register tree
--------------------------

The tree builder hangs the top's clock gates on the partitions' branch of the
clock, which leaves the port apart from the registers' delayed branch (the two
branches part at the port). A trial after the tree (from the placement of
ba8f8b5) moved each of the 17 gates found on the partitions' branch onto the
register tree's nearby net whose arrival was nearest its own, then balanced the
gates as before. The tree's skew fell, but timing did not improve:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Slow corner
     - Tree as built (ba8f8b5)
     - Gates moved (trial)
   * - register skew after the tree
     - 0.610 ns
     - 0.444 ns
   * - setup after the tree's repair
     - +0.061 ns
     - -0.196 ns (TNS -3.0 ns)
   * - setup at global route, before repair
     - -2.158 ns
     - -2.532 ns
   * - setup at global route, after repair
     - -0.919 ns (TNS -442.9 ns)
     - -0.959 ns (TNS -641.3 ns)

The trial was not taken into the flow.

Estimate and extraction
-----------------------

The run of ba8f8b5 was routed in detail (45 minutes at eight threads, no
violations, one net over the antenna rule after three rounds) and extracted.
Its slow corner read -0.523 ns (TNS -110.2 ns, 620 endpoints below margin)
against -0.919 ns at global route; hold -0.017 ns at fast. The stages
``5_1_estimate`` and ``5_2_estimate`` list the ten worst setup endpoints at
global route and time them again on the extraction
(``reports/5_2_estimate.rpt``)::

   endpoint                                                     groute extracted     gap
   u_local_merge.g_slot[1].u_slot.held_event[0][36]$_DFF_P_/D   -0.916    -0.463   0.453
   u_local_merge.g_slot[1].u_slot.held_event[0][38]$_DFF_P_/D   -0.909    -0.421   0.488
   u_local_merge.g_slot[3].u_slot.held_valid[1]$_DFF_PN0_/D     -0.909    -0.347   0.562
   u_local_merge.g_slot[1].u_slot.held_event[0][57]$_DFF_P_/D   -0.904    -0.412   0.492
   u_local_merge.g_slot[1].u_slot.held_event[0][46]$_DFF_P_/D   -0.891    -0.427   0.464
   u_local_merge.g_slot[1].u_slot.held_event[0][52]$_DFF_P_/D   -0.890    -0.382   0.508
   u_local_merge.g_slot[1].u_slot.held_event[0][40]$_DFF_P_/D   -0.890    -0.405   0.485
   u_local_merge.g_slot[1].u_slot.held_event[0][59]$_DFF_P_/D   -0.886    -0.422   0.464
   u_local_merge.g_slot[1].u_slot.held_valid[1]$_DFF_PN0_/D     -0.885    -0.371   0.514
   u_local_merge.g_slot[1].u_slot.held_event[0][35]$_DFF_P_/D   -0.884    -0.391   0.493
   10 of 10 endpoints differ by more than 0.2 ns

Every gap is over 0.2 ns, and global route is the pessimistic side. One path
timed both ways (from slot 3's held entry 0 bit 29 to its held valid bit 1)
splits the 0.757 ns gap into 0.155 ns of clock skew and 0.605 ns of data path:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Same path, slow
     - Global route
     - Extracted
   * - launch clock arrival
     - 4.763 ns
     - 4.508 ns
   * - capture clock arrival (early)
     - 4.017 ns
     - 3.917 ns
   * - data path, clock to D
     - 8.067 ns
     - 7.462 ns
   * - slack
     - -0.919 ns
     - -0.162 ns

The data path is 7.5% slower on the estimate, because the top's wire table
(plan, Repeated bus wire) takes each layer's capacitance from the spine's long
bus nets, whose neighbours run beside them for hundreds of microns (Metal5
2.6 times the platform's value), and global route applies it to every net,
also to the local merge's short nets, which have far less coupling. The
repeater spacing rightly rests on the band's figures; the estimate for the
other nets does not. The fix is a second table, fitted over all nets of this
extraction, for global route's estimate, keeping the band's table for the
repeater spacing. It changes every top stage's input, so it waits for the next
run from placement.

What went unchecked
-------------------

The figures at global route are estimates. Detailed routing started at
-0.919 ns at global route, not "nearly met", because the gap between estimate
and extraction could only be measured on a routed layout.
