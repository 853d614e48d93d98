Top nets routed through the partitions' row
============================================

The top of 34031f3 (release 1.4's RTL, the tree builder's cells, the
memories 1.1 ns ahead) passed its tree stage at setup +0.261 ns and hold
+0.079 ns on the placement estimate, and then routed and extracted at::

   route: extracted, slow corner setup WNS -2.937 ns TNS -1188.145 ns, hold WNS -1.034 ns TNS -78.576 ns
   route: extracted, typ corner setup WNS 1.385 ns TNS 0.000 ns, hold WNS -0.971 ns TNS -111.005 ns
   route: extracted, fast corner setup WNS 2.112 ns TNS 0.000 ns, hold WNS -0.894 ns TNS -125.683 ns
   route: 1420 endpoints miss setup or hold

The paths were read on the detailed route's database with its extraction
(an OpenSTA session outside the flow, at the slow and fast corners).

Cause
-----

1,056 of the setup misses end in the local merge's slots
(``u_local_merge.g_slot[*].u_slot.held_event``), and their worst path
starts at ``u_local_lookup.u_registers.u_wait_bound.value[7]``::

   wire4768/X (sg13g2_buf_8)      1.087 pF  slew 0.152  delay 0.342
   _16431_/Y (sg13g2_inv_1)       0.035 pF  slew 0.779  delay 2.483

The net between them, ``net4767``, joins a driver at (3349, 928) um to
five gates between x = 2720 and 2798 um and a scan input at (3334, 944):
a span of 0.63 mm. Detailed routing laid 4,489 um (Metal2 1,830, Metal3
1,960, Metal4 95, Metal5 604). Its wires run down the 20 um channel between
``u_link1`` and ``u_link2`` (x = 3502 um) to the die's south edge, west
along it at y = 14 um to x = 1961 um, up the channel between ``u_link0``
and ``u_link1``, and east again on Metal5 at y = 931 um. The global route's
guides already took that way: the detailed router followed them.

The same guides took 39 of the 29,535 nets through a channel or along the
south strip, each for 1.55 to 1.60 mm of the strip. All 39 are nets of the
local lookup and merge or of the router clock's tree, with no pin in the
partitions' row; one is ``delaynet_100_clk_router``, the tree's net into
``clkbuf_leaf_10_clk_router``, which took 1.688 ns at slow and clocked the
launching register of the path above at 6.04 ns. The partitions' abstracts
block Metal1 to Metal5 and their pins sit on their north and south edges, so
no top net needs to run north-south through the row: the 274 south ports
step into the partitions' south pins, with jogs of at most 14 um in the
strip. The global route had no overflow when it took these ways; the band
under the memories was full at its hot spots (capacity 27, usage 28 at
(3650, 842) and (3225, 835) um after repair), and a detour of 3 mm through
free gcells cost the router less than a crowded edge.

The worst setup path itself, ``u_local_lookup.u_table.result_valid`` into
bank 1's ``A_WEN`` (-2.937 ns), carries two hold cells
(``sg13g2_dlygate4sd3_1``, 1.56 ns together) that global route's hold
repair added while the memories' clock net (``memory_clock_leaf_net``,
800 um between its pins) was on 2,772 um of guides, and weak gates whose
nets extracted at two to three times their placement estimate.

Two more findings of the same reading:

* Global route's repair reached -0.227 ns on its own estimate; the whole
  route that follows it read -2.406 ns (TNS -191 ns), and the route again
  after the antenna round (EST-0005, 34031f3) -2.245 ns (TNS -1,585 ns).
  The nets moved between routes, and the repaired paths with them.
* The routed repair's first round sized 3,897 of 4,147 candidate cells
  down, each kept where the slack that the round read after the swap stayed
  at 0.84 ns or more, and the round's estimate of its changed nets then read
  setup -9.696 ns at slow, -6.538 ns at typical and -4.863 ns at fast. Why
  the check and the estimate disagree was not found. The round's detailed
  route of its 1,896 changed nets then stood at 8,268 violations after its
  fourth pass and 7,086 well into its fifth, 75 minutes in, and was stopped.
  The top now leaves sizes to repair (``ECO_SIZE_DOWN`` 0). The partition keeps the round,
  which its extraction after the reroute judges.

Fix
---

``flow/spike_router/routing_layers.tcl``, which every stage that routes the
top reads, gives the north-south layers (Metal2, Metal4, TopMetal1) no
routing capacity across the die's width between 10 um inside the
partitions' south and north edges. The file is now an input of each stage
that reads it, so that a change reruns them.

A global route of the same tree database with the change, before any
repair (an OpenSTA session outside the flow)::

   =====================================  ================  ================
   Before repair, global route            34031f3           row closed
   =====================================  ================  ================
   slow setup WNS / TNS (ns)              -2.826 / -1271.8  -2.684 / -1290.6
   slow hold WNS (ns)                     -0.790            +0.141
   fast hold WNS (ns)                     -0.898            -0.241
   overflow                               0                 0
   ``net4767`` (um of guides)             (4,489 routed)    785
   ``delaynet_100_clk_router`` (um)       (1,570 in strip)  850
   ``clknet_3_6_3_clk_router_regs`` (um)  (3,242 routed)    1,519
   =====================================  ================  ================

The worst setup path before repair is then the local lookup's credit count
(``u_queue.count[2]`` into ``u_launch.credits[11]``), +0.396 ns on the
placement estimate and -2.684 ns on the global route: every net of it reads
1.4 to 1.6 times its placement estimate on the router's wires (0.0935 to
0.1343 pF on the widest), which global route's repair is there to take up.
Routing 10% or 30% of the nets first by slack (``-critical_nets_percentage``)
changed nothing at 10% and cost 0.056 ns at 30%, since the route had no
overflow to trade.

The global route stage of the change (same tree database, 1,467 diodes,
repair, the whole route again and the antenna round), against 34031f3's::

   =======================================  ==================  ==================
   Global route stage, slow corner          34031f3             row closed
   =======================================  ==================  ==================
   routed, before repair: setup / hold      -2.826 / -0.790     -4.074 / -1.147
   repaired, routed again: setup (TNS)      -2.406 (-191.0)     -1.012 (-117.6)
   repaired, routed again: hold (TNS)       -0.994 (-21.4)      -1.203 (-11.2)
   after the antenna round: setup (TNS)     -2.245 (-1,584.9)   -0.691 (-113.6)
   after the antenna round: hold (TNS)      -1.227 (-112.9)     -0.879 (-3.1)
   fast hold after the antenna round        -1.008              -0.733
   overflow after repair                    2                   0
   nets of 1 mm or more                     162, 397,760 um     130, 244,955 um
   =======================================  ==================  ==================

The route before repair reads worse than the probe's because the stage's
diodes load the partitions' pins and the gates that they drive; the probe
had none. The antenna round left its global route in place this time, so the
stage did not route a third time.

The run of the change through detailed route, the routed rounds and signoff
is in ``runs/release_1_4_layout.rst``.
