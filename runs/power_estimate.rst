Power estimate at the clock tree stage
======================================

Each release 1.4 candidate is judged on its clock tree stage before it is
routed (review row R26). ``scripts/power_estimate.py`` writes the netlist of a
level's ``4_1_clock_tree.odb`` and runs the bench's sustained workload
(``+test=workload``) on it with Verilator. The other level is release 1.3's
final netlist. The script then weighs the level at typical (1.20 V, 25 C).
Its wires come from the stage's own placement estimate, and it runs the stage's
hold repair at the margins of the flow and counts the cells that the repair
adds. Every figure here is an estimate. The simulation has no delays, so
glitches are not counted, and the wires are a placement estimate.
``--calibrate`` ran the same estimate on release 1.3's tree stages and on its
final databases with their typical SPEF. It then wrote the factors from the
tree stage to the final figures::

   python3 scripts/power_estimate.py --calibrate --reference RELEASE_1_3_BUILD --out OUT

The partition is weighed alone in OpenROAD, as signoff's partition run
measures it, once for each of the four instances' activity. Its tree stage
estimates wires with the platform's ``set_wire_rc`` values (``setRC.tcl``).
The partition's ``wire_rc.tcl`` is read only at global routing and does not
change a placement estimate. The top's stage reads ``wire_rc.tcl`` through
``set_top_wire_rc``, and the script does the same.

The top on its own, in OpenROAD
-------------------------------

The first version weighed the top in OpenROAD, with the partitions as their
Liberty views. It read 18.338 mW on the tree stage. On release 1.3's final
database with SPEF it read 19.702 mW, against 21.992 mW from the power split
on the same netlists, activity and SPEF::

   power estimate: spike_router on its final database 19.702 mW, -10.49% against signoff's 22.01 mW;
     by group clock +0.01%, registers -0.92%, logic -58.85%, SRAMs +0.40%

The whole loss was in logic. The repeaters of the event buses that leave each
partition drew no dynamic power at all. For example, ``wire5796`` read 0.38 nW
in OpenROAD and 3.61 uW in the flat session. The SAIF gives that net 2,720
toggles, and ``report_activity_annotation`` lists its pins as annotated, but
OpenSTA never reaches them::

   wire5796/A 0.00000e+00 0.000 unknown
   u_link3/bus_out_data[16] 0.00000e+00 0.000 unknown

OpenSTA propagates no activity from a macro's outputs, even onto pins that
the SAIF annotates. Behind the views' outputs, 6,543 of the top's 93,341 pins
kept none. The top is therefore weighed flat in OpenSTA, in the session that
the power split uses. Each partition is release 1.3's final netlist on its own
typical SPEF, and the top's wires come from OpenROAD's placement estimate,
written with ``estimate_parasitics -placement -spef_file``. Hold repair still
runs in OpenROAD. The repaired netlist and its wires are weighed flat again,
with the new cells summed apart. On the final database the flat session gives
the split's figures, to within 0.04% in every group.

Release 1.3: tree stage against final
-------------------------------------

All figures are at typical, in mW, from ``--calibrate`` on release 1.3's
``4_1_clock_tree.odb`` and ``eco/*/final/final.odb`` with ``final_typ.spef``.
The partition row is ``u_link0``, with the mean of the four instances in
parentheses where it gives the group factor.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 12 12 12

   * - Level and database
     - Clock
     - Registers
     - Logic
     - SRAMs
     - Total
   * - partition, tree stage
     - 3.859
     - 2.830 (2.816)
     - 0.678 (0.669)
     - 0.832 (0.838)
     - 8.199
   * - partition, final with SPEF
     - 4.009
     - 2.825
     - 0.835
     - 0.832
     - 8.500
   * - top's own, tree stage
     - 8.479
     - 7.807
     - 2.621
     - 1.002
     - 19.909
   * - top's own, final with SPEF
     - 9.391
     - 7.822
     - 3.777
     - 1.002
     - 21.992

The partition's final database reads 8.500 mW against signoff's 8.509 mW
(-0.10%). Its four instances read 8.446 to 8.500 mW against the split's 8.457
to 8.516 mW. The top's own reads 21.992 mW against the split's 21.99 mW and
22.01 mW in signoff's terms (-0.08%). From the tree stage to the final
figure, the top's clock rises by 0.91 mW and logic by 0.16 mW a partition and
1.16 mW in the top. Registers and SRAMs stay within 0.6%. These runs do not
split the rise by cause. The likely causes are the top's drive round after
routing, which puts ``sg13g2_buf_16`` on clock nets, the repair at global
route and on extracted wires, and the routed wires themselves.

Factors
-------

A candidate's calibrated estimate is its tree stage estimate times the factor.
The level factor takes signoff's figures (8.509 mW for ``u_link0``, 22.01 mW
for the top's own). The group factors take the power split's groups. A
partition's groups there are the block's less the top's, over four.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13

   * - Level
     - Level
     - Clock
     - Registers
     - Logic
     - SRAMs
   * - partition
     - 1.0378
     - 1.0388
     - 0.9979
     - 1.2487
     - 0.9945
   * - top
     - 1.1056
     - 1.1075
     - 1.0020
     - 1.4411
     - 1.0004
   * - block, by group
     -
     - 1.0632
     - 0.9996
     - 1.3439
     - 0.9958

The factors hold only while routing treats a candidate as it treated release
1.3. A candidate whose drive round uses each level's own cell, or whose
sizing down moves to the routed repair, changes exactly the steps that the
clock and logic factors stand for. Its routed signoff figure decides.

Hold cells
----------

Release 1.3's tree stages already hold 289 ``sg13g2_dlygate4sd3_1`` cells in
the partition and 168 in the top. Run again on the
stage's database with typical loaded as well, the repair added these:

.. list-table::
   :header-rows: 1
   :widths: 20 14 22 22 22

   * - Level
     - Margin (ns)
     - Cells added
     - Worst fast hold (ns)
     - Power added (mW)
   * - partition
     - 0.1
     - 36 ``dlygate4sd3_1``
     - +0.079 to +0.100
     - 0.004 an instance
   * - top
     - 0.05
     - 5 ``dlygate4sd3_1``
     - +0.038 to +0.051
     - 0.005

The calibration uses the figures without these cells.

Activity and checks
-------------------

Three workload runs were made, and each passed (``BENCH PASS``, 5.000 events
per cycle, latency 8 cycles, 77.1 us). One had the partition's tree stage
netlist, one the top's, and one both final netlists, which both final
checks share. Every run annotated 100% of the pins of every session. The
build took 14 minutes and the run 6, with three runs side by side on one
thread each. A run's folder is named by the content of its two netlists and
the bench, so the script keeps the activity of a pair that it has already
simulated.

The script fails on a missing input, on a session that stops or prints a line
that it cannot read, and on an activity annotation under 95% of the pins.
With ``tests/cases/power_estimate/clock_only.saif``, which carries only the
partitions' clock pins, it failed as it should::

   power estimate: FAIL link_partition on 4_1_clock_tree.odb: 0.0% of the pins take their
     activity from dut/u_link0 (1 of 75386), at least 95%
   expected failure: pass, failed with 'FAIL .*% of the pins take their activity from dut/u_link0'

Not checked
-----------

No release 1.4 candidate existed, so the calibrated estimate has only been
compared with a routed figure on release 1.3, the database that it was
calibrated on. A top candidate is simulated and weighed with release 1.3's
final partition unless ``--partition-netlist`` and ``--partition-spef`` name
another. The hold repair loads the typical corner as well as slow and fast.
The partition's flow repairs at slow and fast alone, and typical never binds
ahead of fast. The repair's cells were not legalized.
