Partition clock buffers and the router's detours
================================================

The first partition trial of the tree's head (the AHB mend's netlist, clock
buffers sized by level, the 0.75 ns transition limit and ``scan_en`` timed
in the flow) stopped in global route. Placed and estimated, the tree stage
had passed: insertion 2.309 to 2.967 ns at slow, skew 0.658 ns, setup
+0.213 ns and hold +0.080 ns at fast. On the global router's wires the same
tree read::

   route: routed globally, slow corner setup WNS -0.915 ns TNS -19.330 ns, hold WNS -1.035 ns TNS -21.062 ns
   route: clock nets split, slow corner setup WNS -0.873 ns TNS -20.133 ns, hold WNS -1.187 ns TNS -26.468 ns

and the hold repair that followed stopped inside the router's pin access
(``[ERROR DRT-9419] Inst _19410_ not found in insts_set_``, then
``EST-0165``).

Cause
-----

The worst hold path ran from one capture flop of bank 1 into
``u_lookup.u_table.access_data[13]``, a scan hop of 0.35 ns, whose clock
came 1.6 ns after the launching flop's::

   clkbuf_3_0_0_u_lookup.u_table.access_clk/X (sg13g2_buf_2)   0.369 pF  slew 1.168  delay 0.915
   clkbuf_4_0__f_u_lookup.u_table.access_clk/X (sg13g2_buf_4)  0.322 pF  slew 0.517  delay 0.815
   u_lookup.u_table.access_data[13]$_DFF_P_/CLK                          slew 0.608  arrival 4.850

The banks' access clock reaches flops on both long sides of the banks, and
no layer below Metal5 crosses a bank, so the router takes these nets round
the banks' ends. The tree stage had sized each buffer on the placement
estimate, which sees the straight distance: a 0.37 pF net looked light
enough for ``sg13g2_buf_2``. The worst setup path before repair was the
lookup's data path into ``result_target``, with a capture flop driving
0.334 pF unbuffered, which the repair at global route then buffered.

Fix
---

The tree stage now routes the design globally once, as a trial, and steps
up each clock buffer whose sinks see more than the 0.2 ns target on those
wires (``step_up_on_routed_wires`` in ``flow/common/clock_sizing.tcl``),
then goes back to the placement estimate. The top's tree stage does the same
with its own layers. Two other places were tried first and failed: stepping
up in the global route stage and then splitting leaf nets on the same wires
stopped with ``[ERROR EST-0104] inconsistent parasitics state``, with and
without a legalization between them, and the first trial in the tree stage
ran the router on unlegalized cells (``[ERROR DRT-0073] No access point``
on clock gates' and buffers' pins), so the step-up legalizes first.

============================================  ================  ================
Partition, slow corner unless named           Sized on          Stepped up on
                                              placement         routed wires
============================================  ================  ================
clock buffers stepped up                      0                 38
tree stage insertion (estimate)               2.309 - 2.967 ns  2.094 - 3.026 ns
tree stage skew (estimate)                    0.658 ns          0.932 ns
bank lead, slow and fast                      1.765, 0.627 ns   1.436, 0.534 ns
global route, before repair                   -0.915, -1.035    -0.607, +0.058
global route, after the leaf split            -0.873, -1.187    -0.695, -0.087
global route, repaired, with diodes           stopped           +0.126, +0.190
hold at fast, repaired, with diodes           stopped           +0.069 ns
detailed route, extracted                                       +0.112, +0.081
hold at fast, extracted                                         +0.016 ns
============================================  ================  ================

Pairs are setup and hold WNS in ns. The previous session's trial of the
same sizes on release 1.3's netlist, without the step-up, reached detailed
route and extracted at setup -0.344 ns and hold -0.053 ns with 23 endpoints
missing; this one extracts with none missing, and the routed repair only
sizes cells down (594 of 758 candidates) and adds 8 hold cells.

The leaf split after global route still moves registers on 16 leaf nets,
13 of them on the banks' access clock, and costs 0.09 ns of setup before
repair. It was left in place: the repair recovers it, and the nets that it
splits are the ones the router takes round the banks.
