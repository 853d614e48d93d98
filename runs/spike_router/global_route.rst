Top-level global route
======================

These runs routed ``spike_router`` globally from its clock tree database
(``4_1_clock_tree.odb``) with ``flow/spike_router/global_route.tcl``. Signals
use Metal2 to TopMetal1 with the top's reserves (Metal2 0.5, Metal3 0.15 and
0.05 above, ``flow/spike_router/routing_layers.tcl``), as in the trial route
after placement. Overflow is allowed so that a congested route still reports
its figures, and the stage skips repair while the route overflows.

Clock nets with non-default rules
---------------------------------

The first two runs, on the 6,580 x 1,100 um outline, were stopped after 24 and
22 minutes while the router was still clearing congestion. After each round of
extra iterations it took the tree's double width and spacing off one more clock
net and started again::

   [INFO GRT-0019] Found 661 clock nets.
   [INFO GRT-0102] Start extra iteration 9/10
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: u_local_lookup.u_table.g_bank\[0\].u_capture_gate.gat...

The tree is now built with ``clock_tree_synthesis -apply_ndr none``. The
route then ended in about five minutes (finding P13).

Bus band under the top's SRAMs
------------------------------

Without the rules the route ended, but it overflowed along the whole span of
the top's two SRAMs. On that outline the spine held the SRAMs and a band of
about 100 um beneath them, and every east-west wire across their 1,589 um
span (the event buses between the partitions, the configuration bus, and the
SRAMs' own data to and from the error correction) runs in that band or on
Metal5 over the SRAMs. The router's congestion map showed the band full from
end to end, and the overflow lay along it, most of all near the SEC-DED logic
under the east SRAM.

.. list-table::
   :header-rows: 1
   :widths: 40 14 12 34

   * - Run (trial runs in a scratch copy of the flow)
     - Overflow
     - Rounds
     - Note
   * - 6,580 x 1,100, band 100 um, trial route after placement
     - 69
     - default
     - WNS -5.02 ns on unrepaired long nets
   * - 6,580 x 1,100, band 100 um, after the tree
     - 1,128
     - 10
     - WNS -1.02 ns, repair skipped
   * - same database, 50 rounds
     - 377
     - 50
     - detours, WNS -7.45 ns
   * - same outline, routability-driven placement with the global router
     - not reached
     -
     - placer stopped with a floating-point exception after 11 rounds of
       inflation, its overflow rising
   * - same outline, XOR cells padded by two sites
     - 69
     - default
     - the global placer ignores set_placement_padding: the same placement
   * - same outline, placement blockage over the middle of the band
     - 334
     - default
     - trial route after placement; logic pushed beside the SRAMs
   * - 6,840 x 1,140, band 140 um, after the tree
     - 79
     - 10
     - trial route after placement 0
   * - 7,020 x 1,170, band 170 um, after the tree
     - 2
     - 10
     - trial route after placement 0

The band is therefore 170 um and the outline 7,020 x 1,170 um, still a 6:1
strip (*Spike router plan*, Floorplan as placed and RTL freeze).

Route on the frozen outline
---------------------------

The route stage on the frozen outline (``make groute-top``, 30 rounds at
most) ended with no overflow after 14 rounds::

   Total          3119981        381397           12.22%             0 /  0 /  0

Setup before repair was -1.261 ns (TNS -656 ns) at the slow corner, mostly
on nets that placement had estimated short; hold was +0.024 ns. The stage
put 1,510 diodes beside the partitions' pins and the top gates that they drive
before routing, because the partitions' abstracts carry no antenna areas.
