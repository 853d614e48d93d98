ECO that split a clock trunk
===========================

This run was the first with the functional output budget of 1.0 ns on
``scan_out``, which the lockup latches can meet, and with the ECO stage
splitting nets over 90% of Liberty's capacitance and slew limits.

What the tools reported
-----------------------

Global routing repaired every endpoint, scan outputs included::

   route: repaired, slow corner setup WNS 0.268 ns TNS 0.000 ns, hold WNS 0.261 ns TNS 0.000 ns

On extracted wires after detailed routing, 49 endpoints missed setup, the
worst by 0.51 ns, mostly merge slot registers fed from the far side of the
partition. The ECO split 66 nets, upsized 6 cells and routed 152 nets again.
Its estimate on the old wires looked clean, but the routed result was not::

   eco: clknet_2_1_0_clk_router split, 3 loads moved to eco_split_1610449
   eco: repaired on extracted wires, slow corner setup WNS 0.102 ns TNS 0.000 ns, hold WNS 0.081 ns TNS 0.000 ns
   eco: routed again and extracted, slow corner setup WNS -2.296 ns TNS -55.677 ns, hold WNS -0.445 ns TNS -5.030 ns
   timing: func slow clock insertion 1.529 to 3.285 ns, mean 1.839 ns, banks 1.139 ns ahead
   timing: func slow register clock pin slew at most 0.348 ns

Diagnosis
---------

The tightened limits in the ECO session apply to clock nets as well. A trunk
net of the tree and a leaf of the access clock were near 0.27 pF, so each got
an ``sg13g2_buf_4`` in the middle. That moved a whole branch of the tree by
up to 1.4 ns, which broke setup and hold on every path that crosses it.

Fix
---

A second run that left every net of type CLOCK alone still failed in the same
way (setup WNS -2.178 ns, hold WNS -0.461 ns after the ECO). Splitting put
the new buffer among the far loads, so the weak driver still saw the whole
detour around the banks (``_25976_``, an ``sg13g2_o21ai_1``, drove 0.296 pF
at a 4.4 ns slew), and the ECO's own split of the access clock left five
registers at 0.40 ns of slew and 2.88 ns of insertion.

The ECO stage now gives each net near the limits a stronger driver in place:
the driver's next drive strength, whose Liberty limit is higher, or else a
buffer beside the driver. It no longer touches clock nets, which the split at
global routing keeps within the slew limit. It also delays the data into
every endpoint within 30 ps of a hold miss.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure, flow extraction, slow
     - Before the ECO
     - After the ECO
   * - Setup WNS, func
     - -0.506 ns
     - -2.296 ns
   * - Hold WNS, func
     - 0.213 ns
     - -0.445 ns
   * - Clock insertion
     - not reported
     - 1.529 to 3.285 ns
   * - Worst register clock pin slew
     - not reported
     - 348 ps

Not checked
-----------

Signoff was not run on this database.
