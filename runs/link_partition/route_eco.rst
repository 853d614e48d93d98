Routed partition with the ECO stage, first signoff
==================================================

This run added the sizing ECO on extracted wires and the clock net splits
(see the record of the routed run with the extracted wire model), and was the
first to reach a GDS, the views and a whole signoff run.

What the tools reported
-----------------------

Global routing split one leaf net of the access clock, detailed routing ended
with no violation after two antenna rounds, and five endpoints were within
the ECO's margin on extracted wires. The ECO split two clock nets again,
upsized three cells and routed eleven nets again::

   eco: u_lookup.u_table.result_delay[2]$_DFF_P_/D setup slack 0.103 ns
   eco: 3 cells resized, 2 cells added
   eco: 11 nets to route again
   eco: 0 endpoints still miss

The flow's own timing of the final database (``reports/6_3_timing_*.rpt``)
showed only the eight scan outputs missing setup in the functional mode, and
every register clock pin within 71 ps at the slow corner and 44 ps at the
typical one. Both banks were clocked 1.03 ns ahead of the mean arrival at the
flops at the slow corner and 0.39 ns at the fast corner.

Signoff (``signoff run ... -j 8``, 9 min 18 s) passed 25 checks, among them
routing, antenna, drc, lvs, ir, clocks, sdc and equiv, and failed four::

   FAIL  electrical   13 of 19 items passed
         capacitance/func/slow_1p08V_125C: 6 pins over; worst _25952_/X 361.4 fF (at most 300)
         slew/func/slow_1p08V_125C: 2 pins over; worst _28441_/B1 2.936 ns (at most 2.507)
   FAIL  slack        38 of 42 items passed
         output_setup/func/slow_1p08V_125C: -4.0565 ns, scan_lockup_6/Q to scan_out[6]; 8 of 116 endpoints miss
         setup/func/slow_1p08V_125C: -0.024629 ns ... 3 of 5393 endpoints miss
   FAIL  gatesim      0 of 24 items passed
         %Error: merge_slot.sv:147: Assertion failed in spike_router_tb.dut.u_local_merge.g_slot[0].u_slot
   ERROR record       runs/signoff.csv has no row for link_partition

Diagnosis
---------

- Signoff scales only the capacitance of the nominal extraction rules, by
  1.12 and 0.88, where the flow had scaled resistance and capacitance by 1.11
  and 0.89. The three setup misses of up to 25 ps were endpoints that the
  flow's extraction left with a few ps to spare, outside the ECO's 50 ps
  margin, which it applied only to endpoints that already missed.
- The capacitance and slew misses are long detour nets around the bank stack
  that the repair at global routing left just under the limits of its
  estimate.
- The scan outputs need a setup exception in the functional constraints, as
  the first routed run found.
- The gate simulation fails in the top's own merge, which this bench runs as
  RTL. Its overflow assertion is disabled only by the retimed router reset,
  which starts at a random value or at one, so it fires at the first edge
  before the reset has arrived. The partition's netlists take no part in it.

Fix
---

Extraction and the wire model scale only the capacitance, by 1.12 and 0.88.
The repair at global routing keeps 20% of capacitance and slew margin. The
ECO stage takes every endpoint within 0.1 ns of a miss, and splits any net
over Liberty's capacitance or slew limit on extracted wires.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Flow, extracted
     - Signoff
   * - Setup WNS, func, slow, without scan outputs
     - met
     - -0.025 ns
   * - Setup WNS, func, slow, scan outputs
     - -3.635 ns
     - -4.057 ns
   * - Hold WNS, fast
     - 0.048 ns
     - 0.054 ns
   * - Routing violations, antenna violations
     - 0, 0
     - 0, 0
   * - Cells without fill, area with banks
     - 23,049, 666,411 um2 (57.4%)
     - 366,210 um2 of cells

Not checked
-----------

The record check has no row to compare with yet.
