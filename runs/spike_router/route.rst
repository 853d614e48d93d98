Top-level routing, repair and final database
============================================

These runs took ``spike_router`` on its frozen outline (7,020 x 1,170 um) from
global route to the final database: ``flow/link_partition/detail_route.tcl``
(the partition's stage, with the top's settings), ``flow/spike_router/eco.tcl``
and ``flow/link_partition/final.tcl``, eight threads each. Timing below is the
flow's own, on wires extracted with the kit's nominal rules scaled by 1.12 at
slow and 0.88 at fast, in the functional constraints with ``scan_en`` and
``test_mode`` free.

First detailed route
--------------------

The first run estimated wires at global route with the platform's layer
values. Its repair there read -0.188 ns of setup at slow (TNS -0.43 ns), and
the detailed route came out clean (0 violations after antenna repair), but the
extracted wires gave::

   route: extracted, slow corner setup WNS -1.880 ns TNS -803.291 ns, hold WNS -0.064 ns TNS -0.998 ns

Most misses ran from the local merge's slot registers into the held entries
(1,024 of 1,181 endpoints). On the worst path a ``sg13g2_sdfrbpq_1`` output
drove 0.182 pF (0.94 ns slew) and a ``sg13g2_buf_2`` 0.349 pF: wires that
global routing had estimated much shorter.

Second detailed route
---------------------

Global route now takes each layer's resistance and capacitance from the
extraction table that the partition's flow measured (Metal5 with twice the
platform's capacitance). The route's repair then read -0.977 ns on one
endpoint (TNS -1.0 ns), and the extracted route::

   route: extracted, slow corner setup WNS -1.115 ns TNS -534.215 ns, hold WNS -0.109 ns TNS -1.348 ns
   route: extracted, fast corner setup WNS 2.431 ns TNS 0.000 ns, hold WNS -0.011 ns TNS -0.064 ns

The gap between the estimate and extraction is the bus band: its routes run
side by side for hundreds of microns, so coupling adds much more capacitance
than any layer average. The same local merge paths were the misses.

Routed repair
-------------

The partition's repair stage upsizes one cell at a time for each endpoint,
which is far too slow for 1,197 endpoints. The top's stage runs the resizer on
the extracted wires instead (drive, then setup with a 0.1 ns margin, then hold
with 0.03 ns), legalizes only the cells that changed, strips the wires of the
nets whose pins changed or whose cells moved, and routes them again
incrementally.

A first attempt routed the stripped nets with a full global route, which
overflowed after 50 rounds without the access points and stopped the stage
(GRT-0116). The stage now routes once with the access points, as the routing
stage does, and then incrementally.

::

   eco: repaired, changed nets estimated, slow corner setup WNS -0.153 ns TNS -0.336 ns, hold WNS 0.030 ns TNS 0.000 ns
   eco: 415 cells added or resized
   eco: 797 nets to route again

After the incremental route (0 router violations, then two antenna rounds for
34 and 3 nets) and extraction::

   eco: routed again and extracted, slow corner setup WNS -1.136 ns TNS -175.633 ns, hold WNS -0.022 ns TNS -0.044 ns
   eco: routed again and extracted, fast corner setup WNS 2.423 ns TNS 0.000 ns, hold WNS 0.022 ns TNS 0.000 ns
   eco: 929 endpoints still miss

The repair took TNS from -534 ns to -176 ns but left the worst slack where it
was: the rerouted nets in the band came out as long and as coupled as
before, which the resizer's estimate of changed nets did not see. 926 of the
misses are the local merge's slot compares (594 from ``arrival_valid``, 281
from ``arrival_event``); the rest are four bus paths from ``u_link2`` to
``u_link0``, two configuration writes into ``u_link0`` and two scan paths
between partitions.

Final database
--------------

``make final-top`` then wrote the final database, DEF, netlist and the SPEF of
each corner, and streamed the GDS with the partitions' and SRAMs' GDS::

   final: 24593 cells without fill, 5463116 um2 with macros, utilization 67.6%
   final: 0 nets break antenna rules
   final: slow corner setup WNS -1.136 ns TNS -175.633 ns, hold WNS -0.022 ns TNS -0.044 ns
   final: fast corner setup WNS 2.423 ns TNS 0.000 ns, hold WNS 0.022 ns TNS 0.000 ns

The flow's timing of each mode at each corner (``reports/6_3_timing_*.rpt``):

.. list-table::
   :header-rows: 1
   :widths: 16 16 20 20 28

   * - Mode
     - Corner
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Register clock-pin slew (ns)
   * - func
     - slow
     - -1.136 (926 endpoints)
     - -0.022 (3)
     - 0.624
   * - func
     - typ
     - +1.597
     - -0.080 (15)
     - 0.457
   * - func
     - fast
     - +2.423
     - -0.031 (17)
     - 0.418
   * - shift
     - slow
     - +4.483
     - -0.022 (3)
     - 0.624

The stream stage first stopped on a warning that the DEF's placement
blockages (the SRAM halos) have no drawn layer; that warning is now accepted
by name, and any other still stops the stage.

Antennas across the partitions' edges
-------------------------------------

The partitions' abstracts carry no antenna areas, so signoff's antenna check
cannot see a top wire into a partition's gates. The global-route stage put
1,510 diodes beside the partitions' pins and the top gates that they drive.
The final GDS was then run by hand through a stricter copy of the kit's
antenna deck, in which a diode counts for a layer only where the layers up to
that one already join it to the gate (the kit's ``antenna.drc`` with the diode
term moved into each layer's ratio, KLayout in batch mode, 14 minutes): it
reported no violation.
This run is not part of ``make signoff``.

What is open
------------

- Setup at the slow corner misses by 1.136 ns (926 endpoints). Three attempts
  are recorded above: the platform's wire values, the extracted layer table
  at global route, and the resizer on the extracted wires. The cause is the
  local merge's slot compares, whose wires run long through the crowded
  band; the next attempts are to keep the local merge compact (a region for
  its slots beside the local port), and to give global route the band's
  coupling, from this layout's own extraction, rather than a layer average.
- Hold misses of up to 0.080 ns at typical and 0.031 ns at fast, which the
  flow's repair margins (0.05 and 0.03 ns) did not cover on the rerouted nets.
- Two clock roots drive 16 sinks, over Liberty's fanout limit of 8
  (``clkbuf_0_clk_fabric`` and the bank 0 capture gate's root). Signoff's
  clock check reads 145 ps of clock slew at typical, within its 150 ps, while
  the flow's own report above gives 0.457 ns as the largest slew at a register
  clock pin at typical; the difference in what the two measure was not
  looked into.
