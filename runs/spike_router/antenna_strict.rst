Antennas with no gate counted as protected
==========================================

The kit's antenna deck takes a gate as protected when any diode joins its net,
on whatever layer, and signoff's antenna check reads the router's own model.
``make antenna-strict`` (``scripts/antenna_strict.sh``) makes a copy of the
installed deck at run time in which no gate is protected, runs it on the
top's GDS with four threads, and lists every gate whose cumulative ratio
reaches the rule's limit. It is a report, with no pass or fail of its own.

Run on the GDS of the signed-off mean-tree layout (top flow of commit 3e74823,
partitions merged in), 124 million polygons, in 12 minutes::

   antenna strict: Ant.b_Metal3: 9 gate polygons, worst cumulative ratio 200.3
   (Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1 and Ant.b_TopMetal2 list the same 9)

The nine polygons are the gate fingers of two repair buffers in the top,
``wire6670`` (``sg13g2_buf_4``, at 4940.8, 824.6 um) and ``wire4946``
(``sg13g2_buf_8``, at 1391.0, 851.1 um), whose input nets run on Metal3 to a
cumulative ratio of 200.3 against Ant.b's 200. No via rule (Ant.d) and no
gate inside a partition is listed. The kit's own deck and signoff pass both
gates; they stay as a listed weakness, 0.15% over the rule, with no diode
added.

Release 1.0 layout
------------------

Run on the GDS of the clock-pin trial (commit 24158fc), whose final DEF
release 1.0 repeats byte for byte, in 13 minutes::

   antenna strict: Ant.b_Metal3: 8 gate polygons, worst cumulative ratio 200.5
   (Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1 and Ant.b_TopMetal2 list the same 8)

Two gates: ``wire4946`` again (ratio 200.5), and an input gate of the spine
flop ``u_spine1.credit_in[4]`` (``sg13g2_sdfrbpq_1``, at 2874.9, 824.6 um,
ratio 200.1). ``wire6670`` no longer appears. Both stay listed, under 0.3%
over the rule.

Release 1.1 layout
------------------

Run on the GDS of the trial of the views with the clock-pin edge (commit
1c8e3e5) in the working build, in about 20 minutes beside two other runs::

   antenna strict: no gate reaches a limit

The placement and routes changed with the views, and neither of release 1.0's
two gates, nor any other, reaches the rule's limit of 200 with no gate
counted as protected.

Release 1.3 layout
------------------

Run on the GDS of release 1.3's trial in the working build, whose layout is
release 1.2's with the metal-only patch, the partitions merged in::

   antenna strict: Ant.b_Metal3: 2 gate polygons, worst cumulative ratio 200.4
   (Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1 and Ant.b_TopMetal2 list the same 2)

The two polygons are the gate fingers of one input of ``_17917_``
(``sg13g2_nor2_1``, at 2107.3, 977.3 um) in the top's local region, 1.5 mm
from the patch, so the gate is release 1.2's, whose layout the report had not
read before. It stays listed, 0.2% over the rule, with no diode added, since
a diode would be a new cell in a metal-only release. No gate inside a
partition, and none on the patch's nets, is listed.
