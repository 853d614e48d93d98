Chains ending on reset flops, signoff pass
==========================================

This run ended every scan chain on a flop that a reset clears, so that each
``scan_out`` is known after a reset, and is the partition's signed-off
database. Everything before the scan stage was the same as in the run with
the clock leaves split by groups of rows.

What the tools reported
-----------------------

The chains keep their lengths, and each now ends on a flop with a reset::

   chain  flops  last
   0      322    u_lookup.u_registers.u_disabled_drops.count[7]
   1      322    u_lookup.u_launch.credits[8]
   2      321    u_merge.credit[0]
   6      321    u_merge.g_slot[2].u_slot.held_valid[6]

The tree, routing and ECO ran as before::

   clock: slow: 2578 register clock pins, insertion 1.563 to 1.809 ns, mean 1.681 ns, skew 0.245 ns
   clock: slow: banks clocked at 0.786 and 0.785 ns, 0.895 ns ahead of the mean
   route: detailed route done, 0 violations
   route: extracted, slow corner setup WNS -0.598 ns TNS -2.134 ns, hold WNS 0.185 ns TNS 0.000 ns
   eco: routed again and extracted, slow corner setup WNS 0.053 ns TNS 0.000 ns, hold WNS 0.198 ns TNS 0.000 ns

Signoff with ``--record`` (11 min 8 s) passed::

   SIGNOFF PASS link_partition: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Mode and corner, flow's extraction
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Clock pin slew (ps)
   * - func, slow
     - 0.053
     - 0
     - 0.198
     - 143
   * - func, typical
     - 0.957
     - 0
     - 0.109
     - 92
   * - func, fast
     - 1.207
     - 0
     - 0.035
     - 78
   * - shift, slow
     - 8.107
     - 0
     - 0.198
     - 143
   * - shift, fast
     - 9.164
     - 0
     - 0.035
     - 78

Signoff's own figures are 0.053 ns of setup and 0.035 ns of hold slack, 0
routing and 0 DRC markers, 0 antenna violations, 23,512 cells without fill,
370,827 um2 of cells, 1.30 m of signal wire and 9.64 mW on the workload. On
the routed layout the banks are clocked 0.94 ns ahead of the mean arrival at
the flops at the slow corner and 0.37 ns at the fast corner.

Not checked
-----------

The slow corner keeps only 53 ps of setup slack, and the flow's extraction and
signoff's agree within about 1 ps here. The partition's views were written
from this database, and the top has not yet been timed against them.
