Routed partition with the extracted wire model
==============================================

This run added port buffers, took the extracted wire values per layer for the
estimates after the tree, and kept a 0.3 ns setup margin in the repair at
global routing (see the record of the first routed run).

What the tools reported
-----------------------

With the extracted values, global routing showed the detours before repair,
and repair removed all but the scan outputs::

   route: routed globally, slow corner setup WNS -4.289 ns TNS -342.867 ns, hold WNS -0.310 ns TNS -1.050 ns
   route: repaired, slow corner setup WNS -4.288 ns TNS -28.073 ns, hold WNS 0.270 ns TNS 0.000 ns

Detailed routing ended with no violation and one antenna round. On extracted
wires only two functional endpoints missed, by 29 and 26 ps::

   route: extracted, slow corner setup WNS -3.828 ns TNS -27.427 ns, hold WNS 0.177 ns TNS 0.000 ns
   route: 2 endpoints miss setup or hold

The ECO stage of this run repaired on a fresh global route and its estimate,
which showed both endpoints with slack to spare, so it changed nothing that
mattered::

   eco: 2 endpoints still miss

The GDS was not written. KLayout refused the output name
``final.gds.partial`` ("Cannot determine format from filename"), and the
bank's eight empty BITKIT cells stopped the merge because the platform's
``GDS_ALLOW_EMPTY`` was not passed on.

At the typical corner five register clock pins had slews of 194 to 290 ps,
against signoff's 150 ps. All five hang on two leaf nets of the access clock
(``clknet_4_5_0`` and ``clknet_4_13_0``) whose buffer stands in the lookup
channel and whose registers stand partly above the upper bank, so the nets
were routed around the stack, 1,750 and 1,237 um long.

Fix
---

- The ECO stage now works on the extracted wires of the routing stage. It
  upsizes one cell at a time on the worst path to each endpoint within its
  margin, keeping the change that gains most, legalizes only the changed
  cells, strips their nets and routes them again.
- A clock net whose registers see more than 0.2 ns at the slow corner gets a
  buffer among those registers at global routing (``split_nets.tcl``). The
  next runs did the same in the ECO stage, until the record of the ECO that
  split a clock trunk.
- The stream writes ``final.partial.gds`` and passes the platform's
  ``GDS_ALLOW_EMPTY``.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure, extracted
     - First routed run
     - This run
   * - Setup WNS, slow, without scan outputs
     - -2.89 ns
     - -0.029 ns
   * - Setup TNS, slow
     - -326.7 ns
     - -27.5 ns
   * - Functional endpoints missed
     - 220
     - 2
   * - Hold WNS, fast
     - 0.047 ns
     - 0.036 ns
   * - Worst register clock pin slew, typical
     - not measured
     - 290 ps
   * - Cells without fill, area with banks
     - not recorded
     - 23,094, 666,824 um2 (57.4%)

Not checked
-----------

No GDS was written and signoff was not run on this database.
