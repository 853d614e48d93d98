Fill at the seams between the top and its partitions
====================================================

The kit's decks, run on windows cut from the top's final GDS of release 1.4's
layout (commit 629776e) around the partitions' outlines, find Metal2 to
Metal4 fill closer than 0.42 um to the same layer's metal (M2Fil.c, M3Fil.c,
M4Fil.c) at (3520.100, 798.312), (3497.840, 797.900), (3520.123, 798.608),
(3496.320, 798.588) and (3520.100, 798.587) um. The signoff run's DRC of
that layout passed.

Cause
-----

All five points lie within 5 um of the partitions' shared corner at the
north edge of the row, between ``u_link1`` (405.60 + 1,536.96 um, so its
east edge at x = 3,499.68 um) and ``u_link2`` (west edge at x = 3,519.84 um),
where the partitions' bus pins meet the top's spine.

- The partition's abstract (``write_abstract_lef -bloat_occupied_layers``)
  obstructs Metal1 to Metal5 over x = 1.295 to 1,531.98 um of the
  1,536.96 um partition, over its full height. The strips left open, 1.295 um
  at its west edge and 4.98 um at its east edge, lie inside the partition's
  outline, and the top's detailed router runs wires and vias there: at
  x = 3,494.70 to 3,499.68 um in ``u_link1`` and 3,519.84 to 3,521.135 um in
  ``u_link2``.
- The partition's fill (``flow/common/fill.py``) is drawn before the top holds
  the partition. It keeps 0.42 um from the partition's own metal and from its
  die edge, and its keep-out file held only the top's TopMetal1 and TopMetal2
  straps, so it filled those strips without the top's wires there.
- The top's signoff DRC takes each partition as a macro that the partition's
  own run passed, so no run checked the partition's fill against the top's
  metal.

Mend
----

``fill.py`` reads the level above's DEF, as the flow streams it
(``parent_def``, with a KLayout technology file that names the LEF files,
``parent_tech``): the shapes of the top's own cell and its via cells, within
3.05 um of each instance of the partition, are brought into the partition's
coordinates, and the fill keeps each layer's rule spacing from their union
(MFil.c, TM1Fil.c, TM2Fil.c), since all four instances share the partition's
fill. The partition's fill stage names the top's final DEF
(``flow/flow.mk``). The partition's fill therefore follows the top's final
database, as it already did for the straps.

The abstract keeps its open strips, so the top still routes in them; the
mend keeps the fill out of the top's wires there, and the seam check below
reads every rule of both decks in those strips. Whether the GDS of releases
1.2 and 1.3 hold the same faults was not checked.

Check
-----

``scripts/check_seam_drc.py`` (``make -f scripts/checks.mk check-seam-drc``,
one of the own checks) cuts four windows around every edge of every
partition instance out of the top's filled GDS, 5 um on either side of the
outline and 15 um beyond, runs the kit's ``ihp-sg13g2.drc`` and
``rule_decks/sg13g2_maximal.drc`` on them in deep mode, and fails on any
marker that touches the 5 um band on either side of an outline. Markers
farther out come from the windows' cut edges and are counted, not failed on.
In deep mode a deck reports each marker in the cell where it arises, in that
cell's coordinates; the check places each one into the top through the
report's cell references. Two fault cases fail it
(``make -f scripts/checks.mk own-check-faults``): a partition's fill 0.22 um
from a top wire inside its outline, and a partition's fill 0.22 um from its
own wire by its north edge, with the partition placed away from the origin.

Runs
----

The first runs were made on a top whose final stage read the detailed
route (``5_2_detail_route.odb``) instead of the routed repair's last round,
to have a top GDS early; its partitions, their pins and the strips are those
of the release layout. The old fill was made by ``fill.py`` without the top's
DEF on the same partition, and put in place of the partition in that top's
GDS.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Result
   * - that top, the partition's fill without the top's DEF, the check
       (16 windows, 0.693 mm\ :sup:`2`; main deck 243 s, maximal deck
       2,579 s, three threads each)
     - FAIL, 14 markers in the band: M2Fil.c 5, M3Fil.c 1, M4Fil.c 6,
       M5Fil.c 2, all at the ``u_link1`` and ``u_link2`` corner, for example
       M2Fil.c at (3520.100, 797.890), M4Fil.c at (3495.590, 798.115) and
       M5Fil.c at (3520.123, 798.262) um
   * - that top, the partition's fill with the top's DEF, both decks
       (203 s and 2,399 s, four threads each)
     - no marker in the band, read with the check's marker placement (the
       check's first version, which read the markers in their cells'
       coordinates, failed on cut-edge markers of the partition's clip
       cells)
   * - release 1.4's layout built again from 629776e's flow (final from the
       second finishing round), the partition's fill with the top's DEF,
       ``make -f scripts/checks.mk check-seam-drc`` (main deck 189 s,
       maximal deck 2,126 s, two threads each; 862 rules)
     - PASS, no marker within 5 um of the four outlines; the markers
       outside the band are the windows' cut edges
