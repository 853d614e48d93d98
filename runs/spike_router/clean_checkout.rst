Both levels from a clean checkout
=================================

Each run below cloned the repository into a new folder, linked its
``build/`` to an empty folder, and ran ``make signoff THREADS=8``: both
levels from synthesis to GDS, both whole signoff runs, the own checks and the
hand-off package. The clone's parent held the locked limits, so the lock
comparison ran.

Flow before the clock-pin buffers (c769715)
-------------------------------------------

- Partition: SIGNOFF PASS (30 passed, record 44 of 44), setup +0.052844 ns,
  hold +0.034626 ns; its final DEF equals the working build's byte for byte.
- Top: built to its final database, whose DEF equals the mean tree's (the
  layout signed off and recorded before) byte for byte. The GDS stage then
  stopped: ``stamp: FAIL, input build/link_partition/views/link_partition.gds
  is missing``. The stage listed the partition's GDS view among its inputs
  but not among its prerequisites, and in the working build the file had
  been made by an earlier ``make views-partition``. The own checks that need
  the top's signoff run failed for want of it (four of nine), and so did the
  hand-off.
- Fix (commit 692d5ed): the GDS stage's GDS and LEF inputs are prerequisites.
  The same checkout, with that one change, then ran ``make signoff-top``,
  ``make own-checks`` and ``make handoff``: top SIGNOFF PASS (31 passed,
  record 46 of 46: setup +0.270 ns, hold +0.032 ns, 55.00 mW), own checks 9
  of 9, hand-off 15 checks.

So the mean tree rebuilds exactly from committed files; it is not the
release, since the clock-pin buffers (P29) came after it.

Release 1.0 (flow of 692d5ed)
-----------------------------

A fresh clone of commit 692d5ed, with an empty build folder, ran ``make
signoff THREADS=8`` (``signoff: make signoff ends with status 0``). While it
ran, the checkout was moved forward twice, to a3e4670 (the top's record
renewed from the trial, and documents) and to 4f21a67 (the hand-off check's
verdict item, P30); neither changes an input of any stage, and the top's
signoff run read the renewed record. The partition took 18 minutes to its
final database and 14 more for its signoff run; the top took an hour to its
final database and 52 minutes for its signoff run, whose DRC alone took 51;
the own checks and the package took 12 more, 2 hours 42 minutes in all.

::

   SIGNOFF PASS link_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       44 of 44 items passed, 0 s
   SIGNOFF PASS spike_router: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  drc          3 of 3 items passed, 3084 s
   PASS  record       46 of 46 items passed, 0 s
   flat timing: pass func slow: setup worst slack 0.005 ns, total negative 0.0000 ns
   flat timing: pass func slow: hold worst slack 0.069 ns, total negative 0.0000 ns
   flat timing: pass func fast: hold worst slack 0.032 ns, total negative 0.0000 ns
   flat timing: 12 passed, 0 failed
   ir sum: pass sum 0.0584% + 0.0792% = 0.1377% against 3.0%
   own checks: 9 passed, 0 failed
   handoff: pass signoff: .../build/handoff/gds/spike_router.gds, .../build/spike_router/final/final.odb as signed off, verdict PASS
   handoff: 15 passed, 0 failed

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (top)
     - Trial, working build
     - Release 1.0
   * - Setup slack (ns)
     - +0.1272
     - +0.1272
   * - Hold slack (ns)
     - +0.031546
     - +0.031546
   * - Placed cells
     - 30,544
     - 30,544
   * - Wire length (um)
     - 3,040,410
     - 3,040,410
   * - Power (mW)
     - 55.086
     - 55.086
   * - Static drop, VDD and VSS
     - 0.0792%, 0.0742%
     - 0.0792%, 0.0742%

The top's final DEF equals the trial's byte for byte, and its SPEF at every
corner differs only in the ``*DATE`` line; the partition's final DEF equals
the working build's. The top's signoff figures therefore equal the trial's,
from which the record was renewed (``signoff run --only`` with every check
that gives a figure, and ``--record``, since the trial's whole run had failed
on the old record alone). The scan chains shifted end to end (8 x 321 to 322
flops a partition; 1,674 to 1,679 and 97 in the block), four-state passed at
both levels, and the top's mutants caught 29 of 30 and 19 of 20.

Flow code in ``flow/common`` (358fde2)
--------------------------------------

A fresh clone of commit 358fde2, which moved the flow code that both levels
repeated to ``flow/common`` (``runs/flow_common.rst``), ran ``make signoff
THREADS=8`` beside the trial below and the release 1.1 run, in 3 hours 2
minutes (the top's DRC alone 65 minutes). Both levels' final DEFs equal
release 1.0's byte for byte, and every figure equals its record::

   SIGNOFF PASS link_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       44 of 44 items passed, 0 s
   SIGNOFF PASS spike_router: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  record       46 of 46 items passed, 0 s
   flat timing: pass func slow: setup worst slack 0.005 ns, total negative 0.0000 ns
   flat timing: 12 passed, 0 failed
   ir sum: pass sum 0.0584% + 0.0792% = 0.1377% against 3.0%
   own checks: 9 passed, 0 failed
   handoff: 15 passed, 0 failed
   signoff: make signoff ends with status 0

Release 1.1 (flow of 1c8e3e5)
-----------------------------

A fresh clone of commit 1c8e3e5 (the views written with the clock-pin
buffer's edge, P29), with an empty build folder, ran ``make signoff
THREADS=8`` (``signoff: make signoff ends with status 0``). While it ran, the
checkout was moved to 243067e, which renewed the top's record from the trial
below and changed no stage input; the top's signoff run read the renewed
record. The run shared the machine with the run of 358fde2 and the trial, and
took 3 hours 10 minutes, the top's DRC alone 63 minutes.

::

   SIGNOFF PASS link_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       44 of 44 items passed, 0 s
   SIGNOFF PASS spike_router: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  drc          3 of 3 items passed, 3788 s
   PASS  record       46 of 46 items passed, 0 s
   flat timing: pass func slow: setup worst slack 0.053 ns, total negative 0.0000 ns
   flat timing: pass func slow: hold worst slack 0.040 ns, total negative 0.0000 ns
   flat timing: pass func fast: hold worst slack 0.018 ns, total negative 0.0000 ns
   flat timing: 12 passed, 0 failed
   ir sum: pass sum 0.0584% + 0.0745% = 0.1329% against 3.0%
   own checks: 9 passed, 0 failed
   handoff: 15 passed, 0 failed

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (top)
     - Trial, working build
     - Release 1.1
   * - Setup slack (ns)
     - +0.171537
     - +0.171537
   * - Hold slack (ns)
     - +0.018516
     - +0.018516
   * - Placed cells
     - 30,533
     - 30,533
   * - Wire length (um)
     - 3,040,241
     - 3,040,241
   * - Power (mW)
     - 55.151
     - 55.151
   * - Static drop, VDD and VSS
     - 0.0565%, 0.0745%
     - 0.0565%, 0.0745%

The partition's final DEF and its three timing views equal the working
build's, and its final DEF equals release 1.0's. The top's final DEF equals
the trial's byte for byte, and its SPEF at every corner differs only in the
``*DATE`` line. The trial's signoff run had left out DRC and passed every
check that it ran but the record, which was then renewed from it with
``--record`` on the checks that give figures. Mutants at the top caught 29 of
30 and 19 of 20 (2 more proved equivalent), and coverage was 99.5% of lines
and branches.

Release 1.2 (flow of a80a456)
-----------------------------

A fresh clone of commit a80a456 (spare cells, metal fill with the density rules,
antenna areas in the abstracts), with an empty build folder, ran ``make
signoff THREADS=8``. While it ran, the checkout was moved to 81e808e, before
any fill stage: that move made the fill delete an unused fill cell that the
trial's top GDS had kept as a second top cell, and changed no other stage
input. The run took 2 hours 40 minutes. The last lines of fill timing are the
flat check with both levels' fill tied to ground.

A first clean run, a clone of 95d284a, was stopped at the top's clock tree.
``make signoff`` then routed the partition and built the top in one
invocation, since the partition's fill needs the top's route, and make had
chosen the placed partition's views when it started: hold after the tree
was -3.9 ns at slow. ``make signoff`` now routes the partition and writes its
views in invocations of their own, and the top's tree stage stops at once on
placed views.

::

   PASS  drc          3 of 3 items passed, 548 s
   PASS  record       44 of 44 items passed, 0 s
   SIGNOFF PASS link_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 2681 s
   PASS  record       46 of 46 items passed, 0 s
   SIGNOFF PASS spike_router: 31 passed; not applicable: frozen, rebuilt, faults
   ir sum: pass sum 0.0702% + 0.0720% = 0.1422% against 3.0%
   flat timing: pass func slow: setup worst slack 0.141 ns, total negative 0.0000 ns
   flat timing: pass func slow: hold worst slack 0.030 ns, total negative 0.0000 ns
   flat timing: pass func fast: setup worst slack 2.291 ns, total negative 0.0000 ns
   flat timing: pass func fast: hold worst slack 0.032 ns, total negative 0.0000 ns
   flat timing: 12 passed, 0 failed
   own checks: 9 passed, 0 failed
   handoff: 17 passed, 0 failed
   fill timing: 6 passed, 0 failed
   fill timing: 6 passed, 0 failed
   flat timing: pass func slow: setup worst slack 0.141 ns, total negative 0.0000 ns
   flat timing: pass func slow: hold worst slack 0.030 ns, total negative 0.0000 ns
   flat timing: pass func fast: setup worst slack 2.291 ns, total negative 0.0000 ns
   flat timing: pass func fast: hold worst slack 0.032 ns, total negative 0.0000 ns
   flat timing: 12 passed, 0 failed
   flat timing: pass func slow: setup worst slack 0.106 ns, total negative 0.0000 ns
   flat timing: pass func slow: hold worst slack 0.017 ns, total negative 0.0000 ns
   flat timing: pass func fast: setup worst slack 2.191 ns, total negative 0.0000 ns
   flat timing: pass func fast: hold worst slack 0.025 ns, total negative 0.0000 ns
   flat timing: 12 passed, 0 failed
   signoff: make signoff ends with status 0

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (top)
     - Trial, working build
     - Release 1.2
   * - Setup slack (ns)
     - +0.225948
     - +0.225948
   * - Hold slack (ns)
     - +0.029998
     - +0.029998
   * - Placed cells
     - 30,923
     - 30,923
   * - Wire length (um)
     - 3,054,945
     - 3,054,945
   * - Power (mW)
     - 56.044
     - 56.044

Both levels' final DEFs equal the trial's byte for byte. The top's GDS differs
from the trial's signed-off GDS only in the unused fill cell, and the fill
shapes of every layer are the same.

Release 1.3 (flow of ef6dca9)
-----------------------------

A fresh clone of commit ef6dca9, with an empty build folder, ran ``make
signoff THREADS=8 RECORD=1 WORST_PATHS_RUN='release 1.3'`` alone on the
machine. It built release 1.2 from the tree, compared its final files with
the tape-out manifest, applied release 1.3's patch to release 1.2's final
databases at both levels, and ran both signoff runs with ``--record``, the
own checks with the GDS XOR by layer, the hand-off package, the worst-path
record, fill timing and the reports. It took 2 hours 59 minutes, the top's
DRC with the density rules 45 minutes of it, and ended with status 0. The
record steps after the top's signoff ran side by side. The lines below are
from its log, in its order. At each level the first ``equiv`` line is the
edit stage's equivalence before routing and the second the signoff run's own;
the last two flat-timing tallies are fill timing's flat runs without and with
both levels' fill::

   manifest: PASS, 8 files equal eco/release_1_2.sha256
   PASS  equiv        6 of 6 items passed, 6 s
   compare views: PASS, the clock insertion equals the release's at every corner
   PASS  equiv        6 of 6 items passed, 53 s
   PASS  frozen       14 of 14 items passed, 54 s
   PASS  drc          3 of 3 items passed, 564 s
   SIGNOFF PASS link_partition-eco: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  equiv        6 of 6 items passed, 9 s
   compare views: PASS, the clock insertion equals the release's at every corner
   PASS  equiv        6 of 6 items passed, 76 s
   PASS  frozen       14 of 14 items passed, 118 s
   PASS  drc          3 of 3 items passed, 2693 s
   SIGNOFF PASS spike_router-eco: 31 passed; not applicable: rebuilt, faults, record
   handoff: 17 passed, 0 failed
   ir sum: pass sum 0.0702% + 0.0720% = 0.1422% against 3.0%
   flat timing: pass func slow: setup worst slack 0.141 ns, total negative 0.0000 ns
   flat timing: pass func slow: hold worst slack 0.031 ns, total negative 0.0000 ns
   flat timing: pass func fast: setup worst slack 2.291 ns, total negative 0.0000 ns
   flat timing: pass func fast: hold worst slack 0.032 ns, total negative 0.0000 ns
   flat timing: 12 passed, 0 failed
   own checks: 9 passed, 0 failed
   gds xor: 42 layers, 7 differ: Metal1.drawing, Via1.drawing, Metal2.drawing, Metal2.filler, Via2.drawing, Metal3.drawing, Metal3.filler
   gds xor: pass no base or frozen layer differs
   gds xor: 46 layers, 7 differ: Metal1.drawing, Via1.drawing, Metal2.drawing, Metal2.filler, Via2.drawing, Metal3.drawing, Metal3.filler
   gds xor: pass no base or frozen layer differs
   fill timing: 6 passed, 0 failed
   fill timing: 6 passed, 0 failed
   flat timing: 12 passed, 0 failed
   flat timing: 12 passed, 0 failed
   timing model: 6 passed, 0 failed
   clock edge: pass slow: every partition driven by sg13g2_buf_8, mean slew 0.123 ns against the views' 0.122 ns (+0.001 ns, within 0.010 ns)
   power split: pass total 55.940 mW over the levels and groups, OpenSTA's 55.936 mW
   signoff: make signoff ends with status 0

``record`` is not applicable in a run with ``--record``, which writes the
figures instead of comparing them. The figures it wrote equal the trial's
(``runs/signoff.csv`` came out unchanged), and only the worst-path record's
title and its SPEF and database checksums changed:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Partition
     - Top
     - Trial (both)
   * - Setup slack (ns)
     - +0.141401
     - +0.225948
     - the same
   * - Hold slack (ns)
     - +0.047890
     - +0.030824
     - the same
   * - Placed cells
     - 23,753
     - 30,923
     - the same
   * - Wire length (um)
     - 1,303,883
     - 3,055,563
     - the same
   * - Power (mW)
     - 8.509
     - 56.046
     - the same
   * - Cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
     - the same

Every release 1.3 output that leaves the build equals the trial's byte for
byte: both levels' final DEF, netlist, unfilled and filled GDS, the
partition's three Liberty views and LEF abstract, and the top's views. The
SPEF files differ only in their ``*DATE`` line. The committed pictures of the
patch, drawn from the trial's DEFs, therefore stand for the release. The
partition's OpenROAD databases from the routed repair stage (``5_3_eco``) on
differ in their bytes between the clean run, the working build and release
1.2's clean run, although each pair's DEFs, netlists and GDS are equal and
the detailed route's database before it is equal. Read back in OpenROAD, the
clean run's and the working build's ``5_3_eco.odb`` hold the same instances
(names, masters, places, orientations), the same nets in the same order with
the same flags, the same decoded wires, routing guides, block vias and
terminal access points, and the same preferred access points at all 74,676
instance pins; the bytes that differ (6.7 of 42 MB) lie in what these leave
out, which was not traced further. No stage output read from the database
differs. The top's final databases, release 1.2's and release 1.3's, are
equal between the two builds.

What went unchecked
-------------------

Up to release 1.1 the kit's density rules were not run at either level, and
the GDS was not filled. Release 1.2 runs them in both levels' DRC. Up to
release 1.2, ``make antenna-strict``, ``make clock-edge``, ``make
power-split`` and ``make timing-model`` were not part of ``make signoff``,
and each was run on release 1.1's layouts only.
