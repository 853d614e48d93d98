Clock edge at the partitions' clock pins
========================================

``make clock-edge`` (``scripts/clock_edge.tcl``) times the partition alone as
its views are written (with an ideal edge at ``clk_router`` up to commit
1c8e3e5, with the buffer's edge since), and then the top with its four
partitions flat, from the signoff runs' layouts and parasitics.
It lists, for each instance, the top's driver of the clock net, the slews at
the driver and at the partition's first clock loads, the wire delay between
them, and how much later the partition's registers are clocked, counted from
those loads, than in the partition alone. It is a report for review row P29,
with no limit. The first figures below are from the signed-off mean-tree
layout (top flow of commit 3e74823, partition of c5efd27), functional mode;
the next from the trial of commit 24158fc, which drives each partition's
clock pin from a buffer of its own, and the last from the views written with
that buffer's edge.

Slow corner::

   clock edge: slow corner, link_partition alone: 2663 register clock pins, first loads at 0.018 ns, slew 0.034 ns, registers 0.559 to 2.046 ns (mean 1.401)
   instance   top driver                   cell           drv slew pin slew      wire  latency   vs view     worst
   u_link0    clkbuf_leaf_8_clk_router/X   sg13g2_buf_8      0.295    0.421     0.162    1.544    +0.161    +0.160
   u_link1    delaybuf_33_clk_router/X     sg13g2_buf_16     0.152    0.265     0.116    1.495    +0.112    +0.111
   u_link2    delaybuf_11_clk_router/X     sg13g2_buf_16     0.099    0.133     0.047    1.440    +0.057    +0.056
   u_link3    clkbuf_leaf_3_clk_router/X   sg13g2_buf_8      0.276    0.596     0.282    1.591    +0.208    +0.207

Fast corner::

   clock edge: fast corner, link_partition alone: 2663 register clock pins, first loads at 0.016 ns, slew 0.030 ns, registers 0.255 to 0.967 ns (mean 0.618)
   instance   top driver                   cell           drv slew pin slew      wire  latency   vs view     worst
   u_link0    clkbuf_leaf_8_clk_router/X   sg13g2_buf_8      0.068    0.260     0.131    0.668    +0.065    +0.065
   u_link1    delaybuf_33_clk_router/X     sg13g2_buf_16     0.031    0.180     0.092    0.652    +0.050    +0.050
   u_link2    delaybuf_11_clk_router/X     sg13g2_buf_16     0.031    0.082     0.040    0.624    +0.021    +0.021
   u_link3    clkbuf_leaf_3_clk_router/X   sg13g2_buf_8      0.043    0.409     0.213    0.691    +0.089    +0.088

What it shows
-------------

The clock tree stage treats each partition's clock pin as one sink with the
views' insertion delay, and clusters it with the top's own registers: two
partitions hang on ``sg13g2_buf_8`` leaf buffers 0.16 and 0.28 ns of wire
away, and their first clock loads see 0.42 and 0.60 ns edges at slow. The
top's signoff sees that wire, which lies in the top's parasitics, but not the
slower first buffers inside the partition, whose view assumes an ideal edge:
it takes ``u_link3``'s registers as clocked 0.21 ns earlier than they are at
slow and 0.09 ns at fast. Only flat timing (own check ``flat-timing``), which
passes on this layout, sees the real edge.

Buffer beside each pin (commit 24158fc)
---------------------------------------

The clock tree stage now takes each partition's clock pin off the tree's net
and drives it from an ``sg13g2_buf_8`` placed 2 um outside the partition's
edge in front of the pin, fed from the net the pin was on. A trial of that
stage from the mean tree's placement, routed and signed off in the working
build, gives::

   clock edge: slow corner, link_partition alone: 2663 register clock pins, first loads at 0.018 ns, slew 0.034 ns, registers 0.559 to 2.046 ns (mean 1.401)
   instance   top driver                   cell           drv slew pin slew      wire  latency   vs view     worst
   u_link0    u_link0_clock_pin/X          sg13g2_buf_8      0.124    0.137     0.032    1.442    +0.059    +0.058
   u_link1    u_link1_clock_pin/X          sg13g2_buf_8      0.118    0.132     0.032    1.440    +0.057    +0.056
   u_link2    u_link2_clock_pin/X          sg13g2_buf_8      0.117    0.130     0.032    1.439    +0.056    +0.055
   u_link3    u_link3_clock_pin/X          sg13g2_buf_8      0.129    0.142     0.033    1.445    +0.062    +0.061

   clock edge: fast corner, link_partition alone: 2663 register clock pins, first loads at 0.016 ns, slew 0.030 ns, registers 0.255 to 0.967 ns (mean 0.618)
   instance   top driver                   cell           drv slew pin slew      wire  latency   vs view     worst
   u_link0    u_link0_clock_pin/X          sg13g2_buf_8      0.049    0.071     0.027    0.619    +0.017    +0.017
   u_link1    u_link1_clock_pin/X          sg13g2_buf_8      0.046    0.069     0.028    0.619    +0.016    +0.016
   u_link2    u_link2_clock_pin/X          sg13g2_buf_8      0.044    0.068     0.027    0.618    +0.016    +0.016
   u_link3    u_link3_clock_pin/X          sg13g2_buf_8      0.053    0.075     0.028    0.621    +0.018    +0.018

The four edges are now alike, 0.13 to 0.14 ns at slow, and the error of the
views is 0.056 to 0.062 ns at slow and 0.016 to 0.018 ns at fast, from 0.057
to 0.208 and 0.021 to 0.089 ns. What remains is the view's ideal edge against
the buffer's 0.12 ns one.

Views with the buffer's edge (commit 1c8e3e5)
----------------------------------------------

The same report at the typical corner, on release 1.0's layout, gives the
buffers' output slews as 0.072 to 0.082 ns (0.032 to 0.036 ns of error in the
views). The partition's views are now written with an input transition at
``clk_router`` of 0.122, 0.077 and 0.048 ns at slow, typical and fast, the
means of the four buffers' output slews at each corner
(``flow/link_partition/clock_pin.tcl``), and the report times the partition
alone with the same edge. On release 1.0's layout that reads the views 0.006
to 0.012 ns late at slow and 0.001 to 0.004 ns at fast: with the transition
set at the port, the partition's first loads see a slightly slower edge
(0.156 ns at slow) than the buffer gives them through the top's wire (0.130
to 0.142 ns). The view's insertion delay at slow rises from 1.949 to 2.013 ns.

The top was then built again from its floorplan on these views in the working
build (flow of 1c8e3e5) and its signoff run repeated without DRC; on that
layout::

   clock edge: slow corner, link_partition alone: 2663 register clock pins, edge 0.122 ns at clk_router, first loads at 0.018 ns, slew 0.156 ns, registers 0.626 to 2.114 ns (mean 1.468)
   u_link0    u_link0_clock_pin/X          sg13g2_buf_8      0.124    0.137     0.032    1.442    -0.009    -0.009
   u_link1    u_link1_clock_pin/X          sg13g2_buf_8      0.118    0.131     0.032    1.439    -0.011    -0.012
   u_link2    u_link2_clock_pin/X          sg13g2_buf_8      0.116    0.130     0.032    1.439    -0.012    -0.013
   u_link3    u_link3_clock_pin/X          sg13g2_buf_8      0.128    0.141     0.033    1.444    -0.007    -0.007

   clock edge: typ corner, link_partition alone: 2663 register clock pins, edge 0.077 ns at clk_router, first loads at 0.017 ns, slew 0.109 ns, registers 0.403 to 1.407 ns (mean 0.940)
   u_link0    u_link0_clock_pin/X          sg13g2_buf_8      0.078    0.095     0.029    0.918    -0.005    -0.005
   u_link1    u_link1_clock_pin/X          sg13g2_buf_8      0.073    0.092     0.030    0.916    -0.007    -0.007
   u_link2    u_link2_clock_pin/X          sg13g2_buf_8      0.072    0.090     0.029    0.915    -0.008    -0.008
   u_link3    u_link3_clock_pin/X          sg13g2_buf_8      0.081    0.098     0.030    0.919    -0.004    -0.004

   clock edge: fast corner, link_partition alone: 2663 register clock pins, edge 0.048 ns at clk_router, first loads at 0.016 ns, slew 0.078 ns, registers 0.275 to 0.987 ns (mean 0.638)
   u_link0    u_link0_clock_pin/X          sg13g2_buf_8      0.050    0.072     0.027    0.619    -0.003    -0.003
   u_link1    u_link1_clock_pin/X          sg13g2_buf_8      0.046    0.069     0.028    0.618    -0.004    -0.004
   u_link2    u_link2_clock_pin/X          sg13g2_buf_8      0.044    0.068     0.027    0.618    -0.004    -0.004
   u_link3    u_link3_clock_pin/X          sg13g2_buf_8      0.052    0.074     0.028    0.620    -0.002    -0.002

The views now place the partitions' registers 0.002 to 0.013 ns late at every
corner, where they were up to 0.062 ns early. The tree stage balanced the
top's registers to the new insertion (partitions' mean register 0.006 ns
before the top's mean at slow, from 0.036 ns after), and flat timing passes
all twelve checks with setup +0.053 ns at slow (the partition's own worst
path; +0.005 ns on release 1.0, on ``local_tx_ready``) and hold +0.040 ns at
slow and +0.018 ns at fast.

A first version of the report matched the kit's views by a pattern, which at
each corner also took the 1.35 V and 1.65 V libraries; the latter replaced the
corner's own cells and gave latencies a third too short. The report now names
each corner's two libraries.

Release 1.3
-----------

On release 1.3's layouts (the trial in the working build, whose clock trees
are release 1.2's), the report gives the same picture at every corner, the
partitions' registers 0.002 to 0.014 ns earlier than the views place them::

   clock edge: slow corner, link_partition alone: 2679 register clock pins, edge 0.122 ns at clk_router, first loads at 0.022 ns, slew 0.164 ns, registers 0.634 to 2.194 ns (mean 1.465)
   u_link0    u_link0_clock_pin/X          sg13g2_buf_8      0.125    0.142     0.038    1.433    -0.010    -0.011
   u_link1    u_link1_clock_pin/X          sg13g2_buf_8      0.121    0.139     0.038    1.431    -0.012    -0.012
   u_link2    u_link2_clock_pin/X          sg13g2_buf_8      0.118    0.136     0.037    1.430    -0.013    -0.014
   u_link3    u_link3_clock_pin/X          sg13g2_buf_8      0.128    0.146     0.038    1.435    -0.008    -0.009

At typical the figures are -0.005 to -0.008 ns, and at fast -0.002 to
-0.005 ns. The partition holds 16 more register clock pins than in release 1.1, the
spare flops, which the tree clocks as sinks of its leaves.

The views' edge is now checked as well as reported. At each corner the report
fails when a partition's clock pin is driven by another cell than the
``PARTITION_CLOCK_CELL`` of ``flow/spike_router/top.mk``, or when the
drivers' mean slew is more than 0.010 ns from ``clock_pin_transition``, about
0.005 ns of the registers' clock. On release 1.3's trial::

   clock edge: pass slow: every partition driven by sg13g2_buf_8, mean slew 0.123 ns against the views' 0.122 ns (+0.001 ns, within 0.010 ns)
   clock edge: pass typ: every partition driven by sg13g2_buf_8, mean slew 0.076 ns against the views' 0.077 ns (-0.001 ns, within 0.010 ns)
   clock edge: pass fast: every partition driven by sg13g2_buf_8, mean slew 0.047 ns against the views' 0.048 ns (-0.001 ns, within 0.010 ns)

It was seen failing on the same layouts with a tolerance of 0.0005 ns and with
another cell named as the driver::

   clock edge: FAIL slow: drivers' mean slew 0.123 ns, the views' edge 0.122 ns, +0.001 ns off, over 0.001 ns
   clock edge: FAIL slow: driven by another cell than sg13g2_buf_16: {u_link0 (sg13g2_buf_8)} {u_link1 (sg13g2_buf_8)} ...

Both bad inputs need the routed layouts, so they are not among the cases that
CI runs.

Release 1.4's pin load (commit bfd6dde)
---------------------------------------

On the top of 7d93a1a the report failed at slow: the four buffers switched at
0.088 ns mean against the views' 0.122 ns, 0.034 ns off. Release 1.4's
partition (third routed round, as built from 6a2cd1b's flow)
loads ``clk_router`` with 0.087 pF at slow on its routed extraction (OpenSTA
``report_net`` on the partition alone)::

   Net clk_router
    Pin capacitance: 0.0204-0.0212
    Wire capacitance: 0.0659-0.0659
    Total capacitance: 0.0863-0.0871
   Load pins
    bank_clock_0/A input (sg13g2_buf_16) 0.0156-0.0162
    clkbuf_0_clk_router/A input (sg13g2_buf_2) 0.0024-0.0025
    delaybuf_48_clk_router/A input (sg13g2_buf_2) 0.0024-0.0025

``sg13g2_buf_8``'s tables into 0.087 pF, lumped, give these output slews
(ns) for an input edge of 0.05 to 0.3 ns:

=======  =======  =======  =======  =======  =======
corner   0.05     0.10     0.15     0.20     0.30
=======  =======  =======  =======  =======  =======
slow     0.087    0.088    0.090    0.092    0.096
typical  0.057    0.059    0.060    0.062    0.065
fast     0.038    0.040    0.041    0.043    0.046
=======  =======  =======  =======  =======  =======

The slow figure at a 0.1 ns input edge is the 0.088 ns that the top of
7d93a1a measured. The views now take 0.088, 0.058 and 0.039 ns at slow,
typical and fast (``flow/link_partition/clock_pin.tcl``): the 0.1 ns column
(0.0883, 0.0585 and 0.0397 ns) cut to the picosecond, not rounded, so the
typical and fast figures stand 0.5 and 0.7 ps below it; the file's comment
calls them the slews at a 0.1 ns edge. These figures come
from the cell's tables and a lumped load, not from a layout: the report on
the first top built on the new views is what checks them.
