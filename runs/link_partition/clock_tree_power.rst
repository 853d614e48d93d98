Partition clock tree for release 1.4
====================================

Release 1.3's partition tree spends 4.0 of the partition's 8.5 mW
(``runs/power_release_1_3.rst``). The tree builder puts its root cell,
``sg13g2_buf_16``, on every level above the leaves, and its balancing buffers
are ``sg13g2_buf_16`` too: 448 of the 736 buffers. The leaves are
``sg13g2_buf_8`` clusters of eight flops. Release 1.4 keeps the builder's
topology and sizes each buffer afterwards to the smallest cell that holds the
flow's slow-corner slew target at its sinks (``flow/common/clock_sizing.tcl``).

Every candidate below was built from the same placed database, the tree
stage's input on release 1.3's netlist (``build/link_partition/3_4_detail_place.odb``
of commit 0abef2c), by the partition's own tree stage with the settings that
the table names. Each was then weighed by ``scripts/power_estimate.py``: the
workload simulated on the stage's netlist, placement wires, the hold cells
that a repair at 0.1 ns adds, and the calibration on release 1.3's tree stage
and final figures. Power figures are estimates at typical.

Placement estimate of the clock wires
-------------------------------------

The platform's clock wire (2.49 ohm and 0.145 fF a um) was fitted on a few
small designs. Against release 1.3's routed extraction, on release 1.3's own
tree stage (2,598 clock pins), it read the registers 0.016 ns late at slow and
0.067 ns late at fast on average, and the banks 0.066 and 0.094 ns late. A
search over the wire's resistance and capacitance put the mean error within
0.015 ns at both corners and the banks within 0.022 ns at 1.0 ohm and 0.16 fF
a um, which the partition now sets (``CLOCK_WIRE_RC``). The spread, 0.086 ns
rms at slow, does not shrink with the wire: the routed repair splits leaf
nets and moves registers later, which no placement estimate sees.

==================  ==============  ==============  ============  ============
Clock wire          Registers slow  Registers fast  Banks slow    Banks fast
==================  ==============  ==============  ============  ============
2.49 ohm, 0.145 fF  +0.016 ns       +0.067 ns       +0.066 ns     +0.094 ns
1.5 ohm, 0.145 fF   -0.027 ns       +0.022 ns       +0.006 ns     +0.039 ns
1.0 ohm, 0.16 fF    -0.013 ns       +0.014 ns       +0.002 ns     +0.022 ns
0.8 ohm, 0.16 fF    -0.021 ns       +0.006 ns       -0.011 ns     +0.010 ns
==================  ==============  ==============  ============  ============

Bank lead
---------

The tree stage now checks the banks' lead over the flops that drive and
capture them (review R23): the earliest of those 221 flops must arrive at
least 0.87 ns after the banks at slow and 0.30 ns at fast, or the stage
stops. Release 1.2's own tree stage fails it, and its routed layout passes::

   tree stage:  slow: bank lead 0.786 ns against 0.87 ns, FAIL ... earliest u_lookup.u_table.access_data[15]$_DFF_P_/CLK at 1.572 ns, banks at 0.786 ns
                fast: bank lead 0.278 ns against 0.30 ns, FAIL ... earliest u_lookup.u_skid.head_data[7]$_DFFE_PP_/CLK at 0.654 ns, banks at 0.375 ns
   routed:      slow: bank lead 0.894 ns against 0.87 ns, pass ... earliest u_lookup.u_skid.head_data[7]$_DFFE_PP_/CLK at 1.614 ns, banks at 0.720 ns
                fast: bank lead 0.337 ns against 0.30 ns, pass ... earliest u_lookup.u_table.stage2_valid$_SDFF_PN0_/CLK at 0.618 ns, banks at 0.281 ns

Release 1.2's flops around the banks came later only after the tree stage,
when the routed repair split their leaf nets. Every candidate below keeps its
lead at the tree stage itself.

Candidates
----------

Insertion and skew are at slow over the 2,594 register clock pins, slew the
worst at a register clock pin at typical. Candidates c1 to c7 used the
platform's clock wire, c7n and s8 the fitted one.

=========  ============================================  ==================  ==========  ===========  ============  =====================
Candidate  Settings                                      Cells               Insertion   Skew (slow)  Slew (typ)    Estimate, with hold
=========  ============================================  ==================  ==========  ===========  ============  =====================
base       root ``buf_16``, leaves ``buf_8`` (1.3)       465 b16, 282 b8     1.860 ns    0.299 ns     0.131 ns      8.67 mW (24 cells)
c2         root ``buf_8``, leaves ``buf_8``              745 b8              1.856 ns    0.310 ns     0.158 ns      not weighed
c1         root ``buf_8``, leaves ``buf_4``              482 b8, 282 b4      2.208 ns    0.458 ns     0.143 ns      not weighed
c7         root ``buf_4``, leaves ``buf_4``              754 b4              2.393 ns    0.655 ns     0.189 ns      6.94 mW (59 cells)
c7n        as c7, fitted clock wire                      757 b4              2.422 ns    0.678 ns     0.189 ns      6.96 mW (60 cells)
s8         root ``buf_8``, leaves ``buf_8``, then sized  708 b2, 28 b4,      2.271 ns    0.684 ns     0.139 ns      6.56 mW (44 cells)
                                                         8 b8, 4 b16
=========  ============================================  ==================  ==========  ===========  ============  =====================

The builder's ``-tree_buf`` and ``-delay_buffer_derate 0`` left the tree as
it was (c4 and c6 equal c1 cell for cell). A sizing pass that read slews
after a cell swap without estimating the net again chose ``sg13g2_buf_2``
everywhere and left 0.45 ns edges at slow (s2); the sizing now estimates the
wires again after each level's trial and steps up what a smaller parent
slowed, and s8's worst edge at typical is 0.139 ns.

s8 is the candidate taken to routing: it is the only one within 150 ps at
typical and the lowest estimate, 6.56 mW against 8.67 mW for release 1.3's
settings on the same placement (clock 2.07 mW against 4.17 mW). Its tree
stage leaves setup at +0.281 ns and hold at +0.275 ns at slow after repair.
The longer insertion (2.27 ns mean against 1.86 ns) moves the partition's
views, so the top's tree is balanced again to the new latency.

Not yet known
-------------

Whether s8 routes to SIGNOFF PASS, and its routed power, are open until its
trial is routed and signed off. The estimate does not include the clock gates
that release 1.4 adds to the RTL, which were not in this netlist.
