First routed partition
======================

This run took the placed partition (MERGE_DEPTH 8, scan chains stitched,
clock tree with the early bank branch) through global and detailed routing
for the first time, with the platform's wire model throughout.

What the tools reported
-----------------------

Global routing had no overflow, and its estimate showed only the eight scan
outputs failing (see below)::

   Metal2  78643  35406  45.02%  0 / 0 / 0
   Metal3 137708  66022  47.94%  0 / 0 / 0
   Metal4 193768  25892  13.36%  0 / 0 / 0
   Metal5 232596  45942  19.75%  0 / 0 / 0
   route: repaired, slow corner setup WNS -3.444 ns TNS -25.840 ns, hold WNS 0.287 ns

Detailed routing ended with no violation, and one antenna round fixed the one
net left. Timed on extracted wires, the same database failed badly::

   eco: routed, slow corner setup WNS -3.730 ns TNS -326.742 ns, hold WNS 0.253 ns TNS 0.000 ns
   eco: 220 endpoints to repair

Diagnosis
---------

The 220 endpoints are in the lookup path and the register window: bank data
captured in the lookup channel feeding the SEC-DED decoder, and the request
address feeding the counters and the read-data mux. The placer put part of
that logic north of the upper bank. The bank blocks Metal1 to Metal4, so a
net from the channel to the rows above it runs east around the stack on
Metal5 and back. One such net (``_05369_``, 320 um between its pins) was
1,323 um long, 998 um of it on Metal5, and its ``sg13g2_o21ai_1`` driver saw
0.31 pF and a 4.6 ns slew.

Global routing saw the same detours, but its layer values hid them. A fit of
the extracted capacitance and resistance of 5,750 nets against their routed
length per layer gave:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Layer
     - Platform, fF/um
     - Extracted, fF/um
     - Platform, ohm/um
     - Extracted, ohm/um
   * - Metal2
     - 0.169
     - 0.115
     - 2.54
     - 4.24
   * - Metal3
     - 0.183
     - 0.152
     - 1.54
     - 1.97
   * - Metal4
     - 0.166
     - 0.137
     - 0.63
     - 0.56
   * - Metal5
     - 0.086
     - 0.174
     - 0.68
     - 0.86

Metal5 carries twice the capacitance that the platform assumes, where it runs
between the banks' Metal5 straps and under the TopMetal1 straps.

The eight scan outputs fail by 2.9 to 4.1 ns in the functional mode at every
corner. Each chain ends in a lockup latch that opens on the falling edge, so
``scan_out`` changes half a cycle after the clock, while the functional
constraints give it the spine's 6.5 ns output budget. No repair can move that
launch. It needs a setup exception on ``scan_out`` in the functional
constraints, and the flow leaves these paths alone.

Two repairs on the routed database failed in the tools: ``repair_timing`` on
extracted wires stopped with RSZ-0074 and, after an estimate, with EST-0104,
and detailed routing after an extraction in the same session stopped with
DRT-1010 on wires at the bank pins, which extraction had rewritten.

Fix
---

The next run takes the extracted values per layer for the estimates after the
tree (``flow/link_partition/wire_rc.tcl``), keeps a 0.3 ns setup margin in
the repair at global routing, writes each routed database before extracting
it, and buffers every signal port (``port_buffers.tcl``), which signoff's
electrical check asks for.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Estimate at global routing
     - Extracted after routing
   * - Setup WNS, slow, without scan outputs
     - met
     - -2.89 ns
   * - Setup TNS, slow
     - -25.8 ns
     - -326.7 ns
   * - Endpoints missed
     - 8
     - 220

Not checked
-----------

No GDS, views or signoff run came from this database.
