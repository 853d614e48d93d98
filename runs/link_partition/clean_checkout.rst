Partition from a clean checkout
===============================

This run built ``link_partition`` from a fresh clone of commit 9f187ae, with an
empty build folder, through synthesis, placement, clock tree, routing, routed
repair and GDS, and then ran its whole signoff: ``make signoff-partition
THREADS=6``, with the routed stages at their fixed eight threads. It took
29 minutes to the routed database and 11 more for signoff.

What the tools reported
-----------------------

::

   PASS  slack        42 of 42 items passed, 34 s
   PASS  electrical   19 of 19 items passed, 33 s
   PASS  drc          3 of 3 items passed, 581 s
           note: density was not checked
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS link_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The figures equal the partition's recorded signoff run (``runs/signoff.csv``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Recorded run
     - Clean checkout
   * - Setup slack (ns)
     - +0.053
     - +0.052844
   * - Hold slack (ns)
     - +0.035
     - +0.034626
   * - Placed cells
     - 23,510
     - 23,510
   * - Wire length (um)
     - 1,301,942
     - 1,301,942
   * - Die area (um2)
     - 1,198,828.8
     - 1,198,828.8

The partition therefore rebuilds exactly from committed files.

What went unchecked
-------------------

The clone lay outside the folder that holds the locked limits, so the lock
comparison had nothing to read (N/A); it passes in the working checkout and
in CI. The kit's density rules were not run (DRC's own note). The bench of this
run was the top's testbench before the spine stage, which drives the four
partitions.

After this run, commit c8e1c23 corrected the extraction's corner factors
(finding P19). That reran the partition's routed stages on the cached build.
The routed DEF came out identical to this run's, the slow and fast SPEF hold
the same capacitance (242.31 and 190.38 pF in all, only their date lines
differ), and the typical SPEF rose from 193.17 to 216.35 pF, the nominal
value. The typical timing view was rewritten from it.

Scan chain ends in flow/common
------------------------------

Commit cb55f9c moved the partition's chain-end procedures into
``flow/common/scan_end.tcl``, which the top's stitching already used. The
partition's scan stage ran again on the cached build and wrote a database
identical byte for byte to the one before
(``3_2_scan_chains.odb``, md5 372f36c8), so no later stage reran and the
signed-off layout and views are unchanged.

Wire tables in flow/common
--------------------------

The loop that sets each corner's layer resistance and capacitance moved into
``flow/common/layer_rc.tcl``, which both levels' wire tables now call. The
partition reran from global route to its views on the cached build: the final
DEF (md5 902f33c9), the three timing views and the abstract came out
identical to those before, and the SPEF totals are unchanged (242.31, 216.35
and 190.38 pF at slow, typical and fast).

Scan replacement in flow/common
-------------------------------

The flop swap and the scan enable hookup, which both levels' scan stages
repeated, moved into ``flow/common/scan_replace.tcl``. Both scan stages ran
again on the cached build and wrote databases identical byte for byte to those
before (partition ``2_2_scan.odb`` sha256 80240666, top 6e562c66), so no later
stage reran at either level.

Database edits in flow/common (358fde2)
---------------------------------------

The rest of the code that both levels repeated moved to ``flow/common``
(``runs/flow_common.rst``). Every partition stage reran in the working build
and in two clean checkouts (358fde2, and release 1.1 at 1c8e3e5): each gave
release 1.0's final DEF byte for byte, and each signoff run gave SIGNOFF PASS
with its record of 44 figures met. Release 1.1's views, written with the
clock-pin buffer's edge, differ from release 1.0's by that edge alone.
