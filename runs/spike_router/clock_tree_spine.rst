Top-level clock tree with the spine stage
=========================================

These runs built the top's clock tree on placements with the spine stage and
the regions, from ``3_3_detail_place.odb``, and read the arrivals of the
top's 3,130 router registers at the slow corner with placement estimates.
Runs e, f and g started from the same placement (commit 9fe7f64's netlist);
the flow's own run used the netlist of commit c562b7c.

What the tools reported
-----------------------

The tree builder balances the top's registers to the partitions' inner
insertion (1.949 ns in the slow view), so they sit about 3.9 ns down the
tree. Their spread was 0.62 ns::

   clock: slow: clk_router, 3130 register clock pins, insertion 3.583 to 4.203 ns, mean 3.877 ns, skew 0.620 ns

Split by group, the local merge alone spread over 0.51 ns (3.692 to
4.205 ns). Tracing the earliest and latest clock pins showed the cause. The
local merge's slot entries are behind clock gates (one store gate and one
arrival gate a slot), and the tree builder balances a gate's clock pin as if
it were a register's. Each gate's own subtree then comes on top: the registers
behind the 31 router clock gates came out between 0.290 ns early and 0.244 ns
late against the top's mean, and the slot heads (late) met the output stage
(on time) on the merge's critical paths::

   icg: u_local_merge.g_slot\[3\].u_slot.u_store_gate.u_cell  sinks 256 clk 3.374 sinks 4.119  excess +0.244
   icg: u_local_lookup.u_registers.u_double_errors.u_gate.u_cell  sinks 16 clk 3.065 sinks 3.586  excess -0.290

At global route the worst path of the local merge lost 0.735 ns to this skew,
launching at 4.648 ns and capturing at 3.913 ns.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 40 16 16 14 14

   * - Run
     - Register skew, slow (ns)
     - Local merge spread (ns)
     - Setup WNS after the tree (ns)
     - TNS after the tree (ns)
   * - e: 100 um clusters, ``-balance_levels``
     - 0.620
     - 0.513
     - -0.582
     - -167.8
   * - f: 50 um clusters, ``-balance_levels``
     - 0.544
     - 0.431
     - -0.589
     - -162.0
   * - g: as f, clock gates balanced after the tree
     - 0.491
     -
     - -0.581
     - -88.5

Setup is before the tree stage's repair, at the slow corner. The worst path in
all three is a scan path between two partitions (a functional-mode timing of a
shift path, as the flow times it with the scan inputs free), so WNS hardly
moves while TNS halves. ``-balance_levels`` alone changed nothing (run e
equals the flow's earlier tree on the same placement).

The clock-gate balancing (``flow/spike_router/clock_tree.tcl``) gives each
router clock gate buffers ahead of its clock pin when its registers are early,
and taps its own branch higher up when they are late, then removes tree
buffers left without load, in two passes::

   clock: gate balance pass 1, 2 gates tapped earlier, 9 delayed, registers behind gates -0.041 to 0.557 ns from the mean
   clock: gate balance pass 2, 2 gates tapped earlier, 0 delayed, registers behind gates -0.041 to 0.181 ns from the mean

The first pass overshot, because a ``sg13g2_buf_4`` ahead of a gate adds more
than the 0.1 ns step assumed, and the second pass only taps earlier. The gates
end within 0.18 ns of the mean.

What went unchecked
-------------------

These runs stop at the tree. The spread left inside a gate's own subtree (up
to 0.2 ns behind the 256-register store gates) is not treated. The figures
rest on placement estimates at the slow corner. Hold after the tree was
repaired to +0.062 ns in run g.
