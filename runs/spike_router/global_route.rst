Top-level global route
======================

These runs routed ``spike_router`` globally from its clock tree database
(``4_1_clock_tree.odb``) with ``flow/spike_router/global_route.tcl``. Signals
use Metal2 to TopMetal1 with the top's reserves (Metal2 0.5, Metal3 0.15 and
0.05 above), as in the trial route after placement.

First run
---------

The first run routed with 50 extra congestion iterations and no overflow
allowed. The trial route after placement had cleared its overflow in 28 such
iterations. After the tree it did not converge. The router used all 50, then
dropped the non-default rules of the clock roots and started again::

   [INFO GRT-0019] Found 661 clock nets.
   [INFO GRT-0102] Start extra iteration 48/50
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk_router_regs
   [INFO GRT-0102] Start extra iteration 1/50

The run was stopped after 24 minutes, still in maze routing, to keep the
stage's time in bounds. Against the trial route, the design now has 661 clock
nets instead of 33, 208 hold buffers and 6 delay cells in the SRAM branch.

Second run
----------

The route now allows overflow and stops after 10 extra iterations, so that a
congested route still reports its overflow and timing. When the route
overflows, the stage writes its database and stops before repair, because
repair and the incremental route on an overflowing route settle nothing.

Each extra iteration took about 1.5 minutes. After the tenth the router again
dropped the clock nets' non-default rules (22 nets) and kept routing::

   [INFO GRT-0102] Start extra iteration 9/10
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: u_local_lookup.u_table.g_bank\[0\].u_capture_gate.gat...

This run was also stopped, after 22 minutes, before the route ended. Neither
run wrote a database, an overflow figure or a routed slack.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Run
     - Extra iterations
     - Time to stop (min)
     - Result
   * - trial route after placement
     - 28 of 50
     - not recorded
     - overflow 0, WNS -3.404 ns
   * - first, after the tree
     - 50, then again
     - 24
     - stopped in maze routing
   * - second, overflow allowed
     - 10, then again
     - 22
     - stopped in maze routing

Diagnosis so far
----------------

The route after the tree is much harder than the trial route on the same
placement. The likely cause is the non-default rules that the tree builder put on the
clock nets, which the trial route did not have, together with the 661 clock
nets that now cross the spine. This is not yet confirmed. The next run should
build the tree with ``-apply_ndr none``, or clear the rules before the route
(``$net setNonDefaultRule NULL``), and judge the route again.

The two long nets of the trial route were measured on the clock tree database
with placement parasitics. Both were already buffered at placement:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Driver
     - Load (pF)
     - Setup slack (ns)
   * - ``u_link0/cfg_rdata[25]``
     - 0.135
     - 3.433
   * - ``u_local_lookup.u_table.captured[57]$_DFF_P_/Q``
     - 0.083
     - 3.957

Not run
-------

Repair after global route, the incremental route, antenna repair and detailed
routing did not run. No routed overflow, WNS, TNS or hold figure exists for
this stage.
