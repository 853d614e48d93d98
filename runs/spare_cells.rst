Spare cells
===========

Both levels were rebuilt in the working build with the spare-cell stage
(``3_1_spares``, ``flow/common/spares.tcl``) after global placement. The
global placement of both levels is that of release 1.1, since the spares come
after it. The partition took two attempts, and the second one also added a
second routed repair round. The top was built once, on the second attempt's
partition views.

Groups
------

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 16 34

   * - Level, area
     - Groups
     - Cells
     - Largest reach, um
     - Clock of the spare flops
   * - ``link_partition``, core
     - 16
     - 224
     - 327
     - ``clk_router``
   * - ``spike_router``, local
     - 7
     - 98
     - 265
     - ``clk_router``
   * - ``spike_router``, lookup
     - 4
     - 56
     - 361
     - ``clk_router``
   * - ``spike_router``, configuration
     - 2
     - 28
     - 186
     - one ``clk_router``, one ``clk_fabric``
   * - ``spike_router``, spine stages
     - 4 x 3
     - 168
     - 213 to 327
     - ``clk_router``

The figures are from ``build/LEVEL/reports/spares.txt``. All 224 and 350
spares are in both final DEFs, and each spare flop's clock pin is on a leaf
of the tree (for example ``spare_g00_dfrbp_1`` on
``clknet_leaf_67_clk_router_regs`` in the partition). With its 16 spare flops
the partition's tree holds 2,594 register clock pins instead of 2,578.

First attempt
-------------

The stage set the gates and tie cells ``dont_touch`` before it joined them
to the supplies, and a ``dont_touch`` cell takes no new connection. Signoff's
``grid`` check found 416 supply pins of 208 spares on no net, and ``ir``
could not count their current::

    fail pins: 416 supply pins are on no net of their kind (global_connect ties cells that were added late): spare_g09_inv_2/VDD, ...

The stage now joins the spares to the grid first. The same run failed setup at
slow by 0.0017 ns on one endpoint, and one flop output was over its
capacitance limit (353.9 fF against 300 fF). The routed repair round had
estimated +0.112 ns on the routing stage's extraction, and its own rerouting
of 150 nets then took the path through a ``sg13g2_xnor2_1`` that drives a
0.14 pF wire to -0.002 ns. The kit has no larger XNOR2, so the round had no
cell to size.

A second round (``5_4_eco``) now runs the same repair on the first round's
extraction. On the second attempt it sized 19 cells and added 15 buffers,
and the rerouted result had no miss.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Partition, func at slow (flow's extraction)
     - Setup, ns
     - Hold at fast, ns
     - Misses
   * - release 1.1
     - +0.053
     - +0.035
     - 0
   * - first attempt, after ``5_3_eco``
     - -0.002
     - +0.068
     - 1
   * - second attempt, after ``5_4_eco``
     - +0.141
     - +0.048
     - 0

Top
---

The top, with its own spare stage, was built once on the second attempt's
views. Its routed repair rounds ended at +0.226 ns setup at slow and +0.030 ns hold, and
the final timing stage gave the same (release 1.1: +0.172 ns and +0.019 ns).
The signoff runs of both levels are recorded in ``runs/README.rst``.

Not checked
-----------

No metal-only fix was made with the spares, so the reach budget of 0.6 ns at
slow (see the plan) rests on the kit's slow view and the flow's wire model,
an estimate.
