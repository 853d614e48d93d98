Top-level clock tree
====================

These runs built the clock trees of ``spike_router`` on its placed database
(``3_3_detail_place.odb``) with ``flow/spike_router/clock_tree.tcl``. The
sections up to Open items record the runs on the first outline
(6,580 x 1,100 um); the last section records the run on the frozen outline.
The settings are those of the partition: clusters of at most 8 sinks within
100 um, 200 um between trunk buffers, ``sg13g2_buf_8`` with a ``sg13g2_buf_16``
root. The two SRAMs are taken off the clock net before the tree is built and
fed from a branch of their own afterwards. The four partitions' ``clk_router``
pins stay on the tree as macro sinks, so the tree builder counts the insertion
delay of their views (``max_clock_tree_path`` of 1.942 ns at the slow corner
and 0.885 ns at the fast corner). The SRAMs' placement latency of -1.0 ns is
not set again after the tree.

Tree balanced to the partitions
-------------------------------

The builder balanced the top's flops to the partitions' inner flops, which
puts the top's flops late in the clock period. The tool's own skew report
counts a partition's pin as a sink and ignores its inner delay, so it reads
far too much skew at the partitions::

   Clock clk_router
      4.09 source latency scan_lockup_1/GATE_N v
     -1.41 target latency u_link0/clk_router ^

The stage therefore writes its own report, ``reports/4_1_clock_tree.rpt``, in
which a partition's flops are its pin's arrival plus the view's insertion::

   slow: clk_router, 2261 register clock pins, insertion 3.374 to 4.021 ns, mean 3.635 ns, skew 0.647 ns
   slow: partition clock pins at 1.555 1.461 1.751 1.686 ns, flops inside at 3.555 ns mean (view 1.942 ns), -0.079 ns from the top's mean
   fast: partition clock pins at 0.673 0.591 0.752 0.801 ns, flops inside at 1.589 ns mean (view 0.885 ns), 0.125 ns from the top's mean

SRAM branch
-----------

The first run fed the SRAMs from the clock port through a short branch, as the
partition does. Because the top's flops sit 3.6 ns down the tree, the SRAMs
then led them by 2.9 ns at the slow corner, against the planned 1 ns. The
branch now starts at the register tree's buffer near the SRAMs whose arrival
is latest below the target (``clkbuf_1_1_2_clk_router``, 0.886 ns), and delay
cells (``sg13g2_dlygate4sd1_1``) are added ahead of its leaf buffer until the
next one would pass the target. Six were needed.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Branch
     - SRAMs, slow (ns)
     - Lead, slow (ns)
     - Lead, fast (ns)
   * - from the clock port, 3 buffers
     - 0.782
     - 2.881
     - 1.156
   * - from ``clkbuf_1_1_2_clk_router``, 2 buffers
     - 1.232
     - 2.403
     - 0.941
   * - as above, with 6 delay cells
     - 2.547
     - 1.088
     - 0.455

The last row is kept. The lead at the fast corner is close to the partition's
(0.35 ns on placement parasitics, 0.40 ns routed).

Repair
------

After the tree, ``::clock_tree_built`` is set and the SDC is read again, so
that the port budgets follow the tree. Setup and hold are then repaired at
both corners (setup margin 0.1 ns, hold margin 0.05 ns), which added 208 hold
buffers, and the design is legalized.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Point
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Hold TNS (ns)
   * - slow, tree built
     - -0.694
     - -1.573
     - -0.329
     - -5.261
   * - fast, tree built
     - 1.982
     - 0
     - -0.270
     - -5.097
   * - slow, repaired
     - -0.638
     - -0.964
     - 0.073
     - 0
   * - fast, repaired
     - 1.980
     - 0
     - 0.027
     - 0

Every setup miss left is a scan shift path into ``u_link0``, which the
functional SDC times with ``scan_en`` free::

   slow:   -0.638 ns from scan_lockup_7/Q to u_link0/scan_in[7]
   slow:   -0.327 ns from scan_lockup_6/Q to u_link0/scan_in[6]
   slow:    0.158 ns from u_local_merge.g_slot[0].u_slot.arrival_event[19]$_DFF_P_/Q to u_local_merge.u_stage.tx_data[15]$_DFFE_PN0P_/D

The lockup latches launch on the falling edge from the top's late tree, half
a period before the partition's early pin. The worst functional path has
0.158 ns of slack. The fabric clock's tree has 97 sinks, 0.454 to 0.464 ns of
insertion and 0.011 ns of skew at the slow corner.

Open items
----------

- The skew among the top's own flops is 0.647 ns at the slow corner and
  0.317 ns at the fast corner. Sign-off holds registers on port paths to
  within 3% of the period (254 ps) of the mean, so this is likely to fail
  there. Grouped by leaf net at the slow corner, the gated branches arrive
  early and a group of ungated leaves late, which is the builder's coarse
  balance of gated against free branches::

     u_local_lookup.u_table.g_bank[1].u_capture_gate.gated_clk     64 mean 3.403
     clknet_leaf_12_u_local_merge.g_slot[2].u_slot.store_clk        8 mean 3.442
     clknet_leaf_27_clk_router_regs                                 8 mean 3.755
     clknet_leaf_48_clk_router_regs                                 8 mean 4.046

- The shift paths from the lockup latches into ``u_link0`` were not timed in
  the shift mode in this run.
- All figures rest on placement parasitics. Clock slew was not measured.

Run on the frozen outline
-------------------------

On the 7,020 x 1,170 um outline the tree is built without non-default rules
(finding P13), and the top's lockup latches stand beside ``u_link0``'s scan
inputs (finding P14). The stage's report (``reports/4_1_clock_tree.rpt``)::

   slow: clk_router, 2261 register clock pins, insertion 3.470 to 4.146 ns, mean 3.667 ns, skew 0.676 ns
   slow: memories clocked at 2.632 and 2.631 ns, 1.035 ns ahead of the mean
   slow: partition clock pins at 1.561 1.621 1.622 1.537 ns, flops inside at 3.534 ns mean (view 1.949 ns), -0.133 ns from the top's mean
   fast: partition clock pins at 0.696 0.657 0.658 0.770 ns, flops inside at 1.616 ns mean (view 0.921 ns), 0.146 ns from the top's mean
   slow: repaired and legalized, setup WNS 0.078 ns TNS 0.000 ns, hold WNS 0.073 ns TNS 0.000 ns
   fast: repaired and legalized, setup WNS 2.356 ns TNS 0.000 ns, hold WNS 0.043 ns TNS 0.000 ns

No path from a lockup latch is among the worst ten any more; the worst are
the local merge's slot compares (+0.078 ns) and the scan paths between
neighbouring partitions (+0.112 ns from ``u_link1/scan_out[6]``). The view's
insertion is 1.949 ns at slow and 0.921 ns at fast, from the routed
partition's views, each written in a session of its own. The skew among the
top's own flops (0.676 ns at slow) is still the builder's coarse balance of
gated against free branches.
