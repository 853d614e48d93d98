Partition clock tree settings
=============================

These trials chose the tree settings of ``flow/link_partition/config.mk`` and
the early branch that feeds the two banks. Each trial built the tree on the
same placed database (MERGE_DEPTH 8, 2,570 scan flops, 93 clock gates) and
read it with placement parasitics, before any repair.

Tree builder
------------

With a cluster size of 8 (the kit's fanout limit), a cluster diameter of
60 um and 100 um between buffers, the tree builder chose ``sg13g2_buf_16``
for almost every buffer, whatever the buffer list said::

   Total number of Buffers Inserted: 776.
   Cells used:
     sg13g2_buf_16: 813

The slow corner then read an insertion delay of 1.52 to 2.00 ns. The long
trunks from the clock pin on the north edge to the far end of the 1.5 mm
strip took most of it, in buffers every 100 um. Letting the trunk buffers
stand 200 um apart and the leaf clusters span 100 um gave a shorter tree.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Settings
     - Insertion, slow (ns)
     - Skew, slow (ns)
     - Skew, fast (ns)
   * - distance 100, diameter 60, any buffer
     - 1.52 to 2.00
     - 0.48
     - 0.25
   * - distance 100, diameter 60, ``buf_4`` and ``buf_8``, root ``buf_16``
     - 1.62 to 2.13
     - 0.51
     - 0.23
   * - distance 200, diameter 100, ``buf_8``, root ``buf_16``
     - 1.45 to 1.83
     - 0.38
     - 0.19

The last row is the setting kept. ``-repair_clock_nets`` changed nothing
here. The worst register clock pin slew was 101 ps at the slow corner.

Early branch to the banks
-------------------------

Both bank clock pins are taken off the clock net before the tree is built and
fed afterwards from a branch of its own off the clock port, down the east
side of the bank stack and west along the lookup channel to a buffer between
the two pins. The banks need their clock about 1 ns ahead of the mean arrival
at the flops at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Branch
     - Banks, slow (ns)
     - Ahead, slow (ns)
     - Ahead, fast (ns)
   * - ``buf_8`` every 250 um (5 buffers)
     - 0.944
     - 0.77
     - 0.33
   * - ``buf_8`` every 400 um (3 buffers)
     - 0.803
     - 0.91
     - 0.35
   * - ``buf_16`` every 400 um (3 buffers)
     - 0.769
     - 0.96
     - 0.35
   * - ``buf_16`` every 600 um (2 buffers)
     - 0.782
     - 0.95
     - 0.31

The third row is kept. Most of the branch's delay is the 1 mm of wire from
the clock port, so fewer or larger buffers gain little. On the signed-off
routed layout the banks are clocked 0.94 ns ahead at the slow corner and
0.37 ns at the fast corner (``reports/6_3_timing_func_*.rpt``).

Not checked here
----------------

These figures rest on placement parasitics. The routed figures are in the
records of the routed runs.
