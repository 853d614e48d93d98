Timing with metal fill
======================

Metal fill is added to each level's GDS alone, in the level's top cell, after
the final database is written. This record shows that signoff's timing never
sees that fill, and measures its effect with ``make fill-timing``. It holds
two measurements. The first, under Results, is release 1.1's final layouts
(``make signoff`` from a clean checkout of 1c8e3e5) with a plain square fill
made for the measurement. It showed the risk and set the fill's keep-out. The
second, under The flow's fill, is the flow's own fill (``flow/common/fill.py``
with its keep-out) on the trial of the spare-cell flow in the working build
(commit 95d284a). Release 1.2's ``make signoff`` ran ``make fill-timing``
again on its own layouts, whose DEFs and fill shapes are the trial's, and its
tables equal the trial's.

What signoff extracts
---------------------

``signoff help timing`` says that parasitics are extracted afresh, and
``signoff help layout`` that those checks read ``files.odb`` in OpenROAD
sessions. ``signoff help decks`` allows fill in the GDS alone. The
parasitics script that signoff wrote in release 1.1's partition run
(``signoff_full/parasitics/slow_1p08V_125C.tcl``) reads ``layout/final.odb``,
its export of ``files.odb``, and extracts it with the kit's
``IHP_rcx_patterns.rules``, which is the flow's ``rcx_patterns.rules`` byte
for byte. Two runs of ``signoff run signoff/link_partition.toml --only
parasitics`` in a working build with release 1.1's files confirm it:

.. list-table::
   :header-rows: 1

   * - ``files.odb``
     - ``files.gds``
     - Total capacitance at typical
   * - release 1.1
     - with the fill below
     - 216.346 pF, all three SPEF files equal to release 1.1's run but for the date
   * - release 1.1, fill added as wires of a ground net
     - release 1.1
     - 226.521 pF

Fill that is only in the GDS therefore changes nothing that signoff times.

Method
------

``make fill-timing`` (``scripts/checks.mk``) runs three parts, each even when
an earlier one fails. For each level, ``fill-timing-partition`` and
``fill-timing-top`` do the following:

1. ``scripts/fill_shapes.py`` reads the filled GDS (``LP_FILLED_GDS`` and
   ``TOP_FILLED_GDS``, by default each level's ``final.gds``) and writes each
   fill box on Metal1 to TopMetal2 (datatype 22) of the level's top cell, its
   own shapes and those of cells that draw only fill. Fill inside a placed
   cell, a macro or a partition is left to that cell's level.
2. ``scripts/fill_extract.tcl`` opens the final database and extracts it with
   ``flow/link_partition/extract.tcl`` at slow (1.12 times the nominal
   capacitance) and fast (0.88). It then adds the boxes as wires of a special
   net ``metal_fill`` and extracts again.
3. ``scripts/fill_timing.tcl`` times every endpoint in one session for each
   mode, corner and extraction, opened as the final timing stage opens it.
   The top reads its constraints through ``flow/common/extracted_sdc.tcl``
   after the same extraction.
4. ``scripts/fill_timing_table.py`` writes
   ``build/checks/fill_timing/LEVEL.txt``: for setup at slow and hold at slow
   and fast in each mode, the ten worst endpoints without fill, their slack
   with fill and the change, and the worst slack and largest loss over all
   endpoints.

``fill-timing-flat`` then runs ``scripts/check_flat_timing.py`` on both
levels' final netlists with both levels' extractions, without and then with
fill. A part fails on a missing input, an unread line or a negative slack with
fill.

OpenRCX reads no ``dbFill`` object: with the partition's 176,437 fill boxes
added as ``dbFill``, the SPEF was the same as without. It reads a special
net's wires and takes them as ground. Each fill box is therefore tied to
ground here, where on silicon it floats. A floating box adds less capacitance
than a grounded one, so the setup losses below are an upper bound. For hold,
fill slows the clock and the data paths alike, and the hold figures are
estimates without a bound of either sign.

The extraction without fill equals the flow's final SPEF of each level at
slow and fast, but for the date, and its sessions give the final timing
reports' slack. The partition's part ran in 2 minutes, the top's in 6.5 and the
flat part in 9, with openroad at 4 threads.

The fill
--------

The fill of this run was made by a short KLayout script outside the
repository, from the kit's fill macros (``sg13g2_filler_Metal.lym`` and
``sg13g2_filler_TopMetal.lym``). On Metal1 and Metal2 it places 3.5 um squares
at 1.5 um spacing, and on Metal3 to Metal5 4 um squares at 2 um spacing, then
1 um squares in what is left. TopMetal1 and TopMetal2 get 5 by 10 um boxes at
3.05 um spacing. Each box keeps 0.42 um from drawn metal (3.0 um on the top
metals), stays off the SRAMs on Metal1 to Metal4, and at the top stays off the
partitions on Metal1 to Metal5. The partition got no TopMetal2 fill, since the
top's supply straps run over it. No Activ or GatPoly fill was made, and the
extraction rules have no such layer.

.. list-table::
   :header-rows: 1

   * - Level
     - Metal1
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - TopMetal1
     - TopMetal2
   * - ``link_partition``
     - 21,580
     - 39,464
     - 22,189
     - 35,048
     - 49,837
     - 8,319
     - 0
   * - ``spike_router``
     - 124,766
     - 126,534
     - 76,495
     - 106,214
     - 96,875
     - 55,868
     - 47,905

With fill, the partition's total capacitance at slow rises from 242.307 to
253.704 pF (4.7%), and the top's from 687.297 to 706.058 pF (2.7%).

Results
-------

Worst slack in ns, functional mode, from ``build/checks/fill_timing``:

.. list-table::
   :header-rows: 1

   * - Check
     - ``link_partition`` without
     - with fill
     - ``spike_router`` without
     - with fill
     - Flat without
     - with fill
   * - setup at slow
     - +0.053
     - -0.038
     - +0.172
     - +0.110
     - +0.053
     - -0.038
   * - hold at slow
     - +0.198
     - +0.201
     - +0.040
     - +0.037
     - +0.040
     - +0.037
   * - hold at fast
     - +0.035
     - +0.036
     - +0.019
     - +0.029
     - +0.018
     - +0.029

In shift mode setup keeps over 5.9 ns at both levels, and hold is as in the
functional mode.

The partition's ten worst setup endpoints at slow::

   u_lookup.u_table.result_target[0]$_DFF_P_/D              0.053    -0.038    -0.091
   u_lookup.u_table.result_mask[3]$_DFF_P_/D                0.161     0.047    -0.114
   u_lookup.u_table.result_target[11]$_DFF_P_/D             0.222     0.102    -0.120
   u_merge.g_slot[0].u_slot.held_event[1][91]$_DFF_P_/D     0.280     0.169    -0.111
   u_lookup.u_table.result_mask[1]$_DFF_P_/D                0.288     0.145    -0.143
   u_lookup.u_table.result_target[1]$_DFF_P_/D              0.289     0.173    -0.116
   u_lookup.u_launch.bus_out_data[31]$_DFF_P_/D             0.290     0.168    -0.122
   u_merge.g_slot[0].u_slot.held_event[1][73]$_DFF_P_/D     0.293     0.176    -0.117
   u_merge.u_stage.tx_data[3]$_DFFE_PN0P_/D                 0.296     0.181    -0.115
   u_lookup.u_table.result_mask[4]$_DFF_P_/D                0.296     0.179    -0.117
   6249 endpoints: worst 0.053 ns without fill, -0.038 ns with fill; largest loss -0.388 ns
   (u_lookup.u_table.access_data[60]$_DFF_P_/D), mean change -0.0385 ns

The top's ten worst setup endpoints lose 0.061 to 0.064 ns each, and the
mean over its 8,186 endpoints is 0.022 ns.

What it shows
-------------

Grounded fill costs the partition's lookup result paths 0.09 to 0.14 ns at
slow, against 0.053 ns of margin, so the partition and the flat check miss
setup by 0.038 ns. The top keeps 0.110 ns. Hold changes by less than 0.015 ns
on the worst endpoints at both levels, and the top's worst at fast improves.
A second fill of the partition that kept 1.0 um from drawn metal on Metal1 to
Metal5 (116,720 boxes) still gave -0.011 ns on the same endpoint. Because the
ground net overstates the fill's coupling, these figures show a risk and not
a miss. Setup on the partition's lookup result paths needs either more margin
before fill or a fill that keeps further from those nets.

The flow's fill
---------------

The fill stage keeps three routing pitches from the wires of every setup path
under 0.4 ns at slow (up to twenty paths an endpoint, on the wire's layer and
the layers next to it), and from clock wires and bus nets on their own layer
(``flow/flow.mk``, ``FILL_SETTINGS``). A first keep-out of only the worst path
to each of the 20 worst endpoints cost the partition 0.188 ns: fill made
another path to the same merge-slot endpoints the worst, from a register
whose clock branch the fill had slowed (-0.012 ns with fill). A keep-out of
0.5 ns and four pitches cost 0.020 ns but took Metal2 to 34.0%, under the
kit's 35%. The settings in the flow give:

.. list-table::
   :header-rows: 1

   * - Check
     - ``link_partition`` without
     - with fill
     - ``spike_router`` without
     - with fill
     - Flat without
     - with fill
   * - setup at slow
     - +0.141
     - +0.106
     - +0.226
     - +0.207
     - +0.141
     - +0.106
   * - hold at slow
     - +0.238
     - +0.237
     - +0.030
     - +0.017
     - +0.030
     - +0.017
   * - hold at fast
     - +0.048
     - +0.048
     - +0.032
     - +0.025
     - +0.032
     - +0.025

The fill boxes on Metal1 to TopMetal2 number 215,784 in the partition and
734,492 in the top. The partition's ten worst setup endpoints at slow::

   u_lookup.u_table.result_mask[4]$_DFF_P_/D                0.141     0.106    -0.035
   u_merge.g_slot[0].u_slot.held_event[1][73]$_DFF_P_/D     0.176     0.126    -0.050
   u_merge.g_slot[0].u_slot.held_event[1][91]$_DFF_P_/D     0.179     0.129    -0.050
   u_merge.g_slot[0].u_slot.held_event[1][78]$_DFF_P_/D     0.215     0.166    -0.050
   ...
   u_merge.g_slot[0].u_slot.held_valid[6]$_DFF_PN0_/D       0.235     0.180    -0.055
   6249 endpoints: worst 0.141 ns without fill, 0.106 ns with fill; largest loss -0.440 ns
   (u_lookup.u_table.access_data[60]$_DFF_P_/D), mean change -0.0652 ns

The top's ten worst lose 0.017 to 0.020 ns, and its worst hold endpoint at slow
(``u_spine2.cfg_rdata[7]``) 0.013 ns. Every check keeps positive slack with
the fill tied to ground, and signoff's margins (setup +0.141 ns at the
partition, hold +0.030 ns at the top) exceed the largest loss on a worst
endpoint (0.035 ns setup, 0.013 ns hold). The largest loss on any endpoint,
0.440 ns, falls on a path with more than 0.4 ns of slack, which the keep-out
leaves to the fill.

What was not checked
--------------------

The first measurement used a fill of its own, since the flow's fill was not
yet written. Neither measurement timed the typical corner. Neither level's extraction sees the other level's shapes, with or
without fill, so the top's wires over a partition do not see its fill. No
installed extractor treats the fill as floating and feeds STA: Magic 8.3
extracts coupling to floating nodes but writes only a SPICE netlist, and
KLayout 0.30's ``pex`` module extracts resistance only.
