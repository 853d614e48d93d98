Metal fill at both levels
=========================

The kit's density rules (``density.drc``) failed on release 1.1's GDS at both
levels, because neither level was filled: the partition's Metal2 stood at
14.9% against a minimum of 35%, and its TopMetal2 was empty. The fill stage
now streams each level to ``final/unfilled.gds``, writes a keep-out file
(``flow/common/fill_keepout.tcl``) and fills the level's top cell
(``flow/common/fill.py``) into ``final/final.gds``. Both signoff
configurations run the density rules (``[decks] density = true``).

The runs below were made on copies of release 1.1's final files, with the
fill stage's commands run by hand, because the flow's stamps name the
release's own folders. Each level's signoff ``drc`` was run alone
(``--only drc``, four cores unless noted).

What is filled
--------------

Cells and SRAMs cover all but 5.4% of a partition, and no
device layer may go over a cell, so Activ fill lies only in the strips
between the cells and the edge and around the SRAMs. The kit's ActGatP site,
a 3.4 um square in a 5 um lattice, brought the partition to 34.87% Activ
there. Activ is therefore cut from the free area into pieces of at most
5 um, at least 1 um wide and 1 um apart (AFil.a, AFil.a1, AFil.b), which
reach 35.75%. GatPoly is not filled, since the cells give 23% against the 15%
of GFil.g.

Metal1 to Metal5 take the rule deck's 5 x 2 um rectangle along the routing
direction, then the Metal macro's large square, then pieces cut from what is
left, then its 1 um square. At the macro's default distances (1.5 and 2 um)
Metal2 reached 34.98% and Metal3 36.28%, so those two layers use 0.6 um.
TopMetal1 and TopMetal2 take the TopMetal macro's 5 x 10 um shape at 3.05 um.
Metal fill keeps 0.42 um from metal (MFil.c), TopMetal fill 3 um (TM1Fil.c,
TM2Fil.c), and TopMetal2 fill keeps 5 um from every TopMetal2 line wider than
5 um (TM2.bR).

A partition's fill also keeps clear of the top's TopMetal1 straps (6.8 um
wide) and TopMetal2 straps (18.5 um wide) that cross it, which the keep-out
stage reads from the top's final database (613 TopMetal1 and 589 TopMetal2
rectangles, over the four instances), and keeps each layer's rule spacing
from every wire and via of the top inside its outline, which ``fill.py``
reads from the top's final DEF: the top routes in the strips along the
partition's east and west edges that its abstract leaves open
(``runs/spike_router/seam_drc.rst``). The top fills nothing over a partition.

Keep-out
--------

The runs below used the stage's first keep-out. Timing with fill then showed
that it left the partition's worst endpoints 0.188 ns slower, and the flow now
keeps three pitches from every setup path under 0.4 ns at slow (twenty paths
an endpoint, on the wire's layer and the layers next to it) and from clock
wires, which leaves Metal2 at 35.6% in the spare cells' partition
(``runs/fill_timing.rst``, The flow's fill). The first keep-out kept four
routing pitches from the signal wires that the keep-out file lists (1.68 um
on Metal1, Metal3 and Metal5, 1.92 um on Metal2 and Metal4):

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Level
     - Wires kept clear
   * - partition
     - 189 nets on the 20 worst setup paths at slow (worst slack 0.053 ns),
       and the 178 nets of ``bus_in_*``, ``bus_out_*`` and ``credit_*``:
       6,589 rectangles
   * - top
     - 101 nets on the 20 worst setup paths at slow (worst slack 0.172 ns),
       and every signal wire in the bus band from the partitions' top edge to
       the top of the spine regions (410.60, 798.90 to 6608.92, 832.92 um):
       116,102 rectangles

Density before and after
------------------------

Figures are the kit's ``density.drc`` on the whole layout, the top's with the
four filled partitions in it.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Layer
     - Limits
     - Partition before
     - Partition after
     - Top before
     - Top after
   * - Activ
     - 35 to 55%
     - 33.11%
     - 35.75%
     - 30.95%
     - 37.91%
   * - GatPoly
     - 15% or more
     - 23.38%
     - 23.38%
     -
     - 22.77%
   * - Metal1
     - 35 to 60%
     - 26.85%
     - 44.46%
     - 32.48%
     - 46.19%
   * - Metal2
     - 35 to 60%
     - 14.92%
     - 38.14%
     - 25.03%
     - 39.94%
   * - Metal3
     - 35 to 60%
     - 18.85%
     - 39.20%
     - 27.67%
     - 41.22%
   * - Metal4
     - 35 to 60%
     - 15.44%
     - 41.70%
     - 26.80%
     - 42.67%
   * - Metal5
     - 35 to 60%
     - 12.23%
     - 43.51%
     - 28.33%
     - 44.50%
   * - TopMetal1
     - 25 to 70%
     - 5.75%
     - 36.75%
     - 29.60%
     - 45.28%
   * - TopMetal2
     - 25 to 70%
     - 0.00%
     - 29.32%
     - 43.22%
     - 55.15%

The top's "before" column is ``fill.py``'s own count of the top's unfilled
layout with the filled partitions in it, not the deck's; the deck's run on
release 1.1's unfilled top was stopped unfinished. The windowed rules (800 um
windows, AFil.g2, AFil.g3, MnFil.h, MnFil.k) leave no marker at either level.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Run
     - Time
     - Result
   * - partition, unfilled, signoff ``drc``
     - 810 s
     - FAIL: AFil.g, M1.j to M5.j, TM1.c, TM2.c
   * - partition, first fill, signoff ``drc``
     - 864 s
     - FAIL: MnFil.a1 (width under 1 um, 570 markers) and MnFil.b (space
       under 0.42 um, 317) on Metal2 to Metal5, from the cut pieces' necks
       and slivers and the 1 um squares of different origins
   * - partition, fill that drops those shapes, signoff ``drc``
     - 811 s
     - PASS, density on
   * - partition, final fill (keep-out with the vias' metal), signoff
       ``drc`` and ``lvs``, three cores
     - 1,057 s and 427 s
     - PASS and PASS; this is the GDS that the top holds
   * - partition, ``fill.py``
     - 192 s
     - 53, 17, 20 and 2 shapes dropped on Metal2 to Metal5
   * - partition, ``fill_keepout.tcl``
     - 28 s
     -
   * - top, ``fill_keepout.tcl``
     - 42 s
     -
   * - top, ``fill.py``
     - 502 s
     - 100, 6 and 60 shapes dropped on Metal2 to Metal4
   * - top, ``density.drc``, one thread
     - 842 s
     - no marker
   * - top, signoff ``drc``
     - 3,017 s
     - PASS, density on, the same densities as above; the partitions are
       black boxes there, passed by the partition's run
   * - top, signoff ``lvs``, two cores
     - 492 s
     - PASS

A second run of ``fill.py`` on the same inputs wrote the same GDS byte for
byte at both levels.

Not checked
-----------

The top's signoff DRC takes each partition as a macro that the partition's
own run passed, so neither run checks one level's fill against the other
level's metal. The own check ``check-seam-drc`` runs the kit's decks on
windows around the partitions' outlines in the top's filled GDS
(``runs/spike_router/seam_drc.rst``); the runs in the table above predate
it.

Timing with fill was not run in these runs, because extraction reads the
database, which has no fill. ``make fill-timing`` measured it afterwards
(``runs/fill_timing.rst``).

The project's TopMetal2 check (``check-tm2-spacing``) reads drawn TopMetal2
only, so it was not run on the fill. TM2.bR holds for the fill by
construction: a fill shape is 5 um wide, so a pair breaks the rule only
beside a line wider than 5 um, from which the fill keeps 5 um. The keep-out
leaves out the router's patches, which lie within a wire width of a kept
point.
