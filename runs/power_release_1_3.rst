Release 1.3 power by tree level, gate, register group and unit
===============================================================

Release 1.3 draws 55.94 mW at the typical corner on the sustained workload,
and release 1.4 must draw at most 50.0 mW for the block and 7.7 mW for each
partition. This record breaks release 1.3's figure down by clock tree level,
clock gate, register group and unit, and estimates what each change of the
plan's section "Power recovery: release 1.4" saves. Every figure is at
typical (1.20 V, 25 C) and rests on the workload's activity, so every figure
is an estimate.

What was run
------------

``scripts/power_report.py`` builds the bench around both levels' final
netlists of release 1.3 (``eco/link_partition/final`` and
``eco/spike_router/final``), runs ``+test=workload`` under Verilator with the
power split's own functions, and keeps the SAIF. The bench and its vectors
are those of tag v1.3, which equal the checkout's. One OpenSTA session links
both levels with their typical SPEF and weighs every cell, a second reads
each cell's setup slack at slow with the slow SPEF, and a third swaps cells
on the typical session to weigh each trial change. The script then reads
both netlists to walk the clock trees, to find the flops behind each gate,
and to trace each flop's data pin back to the select of its hold mux.
``make power-report`` runs it into ``build/checks/power_report``, which then
holds ``power_report.txt`` and ``power_report.json``.

::

  FIGURE events_per_cycle 5.000
  FIGURE latency_cycles 8
  FIGURE cycles 9100
  BENCH PASS
  Annotated 395079 pin activities.
  power report: pass 125945 cells weighed, 125945 in the netlists
  power report: pass cells add up to 55.940 mW against OpenSTA's total 55.936 mW

The weighing equals ``make power-split``: clock 25.42 mW, registers 19.06,
logic 7.12 and SRAMs 4.34, with the top at 21.99 mW and the partitions at
8.457 to 8.516 mW. A partition's figures below are the mean of its four
instances. There are two SRAMs in each partition and two at the top.

Clock trees
-----------

A level counts the buffers from the clock port. A gate takes no level and is
counted in the row of the level that drives it. Cin is the buffers' input
capacitance, Cwire and Cpin are the wire and the pins of the nets that they
drive, and the power is that of the buffers, whose switching power is that of
the nets they drive. Dummy loads are the tree builder's unconnected balancing
cells.

Each partition:

======  =====  =======  =============  =====  =====  ======  ========  =======  ======  =====  =======  ========
Clock   Level  Buffers  Cells          Dummy  Gates  Cin fF  Cwire fF  Cpin fF  Int mW  Sw mW  Leak uW  Gates mW
======  =====  =======  =============  =====  =====  ======  ========  =======  ======  =====  =======  ========
router  1      3        3 b16          0      0      51      129       52       0.051   0.031  0.00     0.000
router  2      4        2 b16 2 b8     0      0      51      164       104      0.052   0.046  0.00     0.000
router  3      6        6 b16          1      0      102     346       132      0.104   0.081  0.01     0.000
router  4      9        5 b16 4 b8     0      6      120     440       195      0.122   0.108  0.01     0.014
router  5      16       15 b16 1 b8    0      4      264     582       671      0.171   0.086  0.02     0.008
router  6      53       30 b16 23 b8   7      13     709     1581      2394     0.217   0.166  0.06     0.027
router  7      203      84 b16 119 b8  8      47     2452    4742      5125     0.374   0.168  0.22     0.085
router  8      185      116 b16 69 b8  15     23     2569    2569      3973     0.177   0.096  0.24     0.041
router  9      133      125 b16 8 b8   2      0      2200    1487      2052     0.080   0.089  0.20     0.000
router  10     62       62 b16         6      0      1057    1670      1013     0.283   0.316  0.09     0.000
router  11     62       62 b8          14     0      531     1155      1441     0.540   0.441  0.04     0.000
======  =====  =======  =============  =====  =====  ======  ========  =======  ======  =====  =======  ========

The top (levels 20 and 21 lie behind gates that the workload keeps shut):

======  =====  =======  =================  =====  =====  ======  ========  =======  ======  =====  =======  ========
Clock   Level  Buffers  Cells              Dummy  Gates  Cin fF  Cwire fF  Cpin fF  Int mW  Sw mW  Leak uW  Gates mW
======  =====  =======  =================  =====  =====  ======  ========  =======  ======  =====  =======  ========
router  1      2        2 b16              0      0      34      158       35       0.035   0.033  0.00     0.000
router  2      3        1 b16 2 b8         0      0      34      153       35       0.035   0.032  0.00     0.000
router  3      3        1 b16 2 b8         0      0      34      94        35       0.035   0.022  0.00     0.000
router  4      3        1 b16 2 b8         0      0      34      322       70       0.036   0.066  0.00     0.000
router  5      6        2 b16 4 b8         0      0      68      565       104      0.070   0.114  0.01     0.000
router  6      8        4 b16 4 b8         0      0      102     501       208      0.104   0.121  0.01     0.000
router  7      8        4 b16 4 b8         0      0      102     288       208      0.104   0.084  0.01     0.000
router  8      7        5 b16 2 b8         0      0      102     283       88       0.103   0.063  0.01     0.000
router  9      7        4 b16 2 b8 1 dly1  0      0      87      67        104      0.089   0.029  0.01     0.000
router  10     7        5 b16 2 b8         0      0      102     189       94       0.103   0.048  0.01     0.000
router  11     6        4 b16 2 b8         0      0      85      282       156      0.087   0.075  0.01     0.000
router  12     14       4 b16 10 b8        2      1      154     723       271      0.157   0.169  0.01     0.003
router  13     16       7 b16 1 b4 8 b8    0      1      192     727       190      0.180   0.141  0.02     0.002
router  14     19       6 b16 3 b4 10 b8   0      5      199     411       259      0.171   0.079  0.02     0.011
router  15     29       9 b16 2 b4 18 b8   0      4      315     1244      1097     0.168   0.198  0.03     0.009
router  16     93       39 b16 54 b8       24     5      1127    3668      2503     0.417   0.448  0.10     0.013
router  17     214      18 b16 196 b8      50     8      1986    8675      5894     0.555   1.151  0.18     0.015
router  18     233      43 b16 190 b8      21     4      2361    7918      5916     1.678   1.861  0.20     0.007
router  19     93       80 b16 13 b8       25     3      1475    1733      1793     0.106   0.041  0.14     0.005
router  20     33       33 b16             9      0      563     608       624      0.001   0.001  0.05     0.000
router  21     12       12 b16             0      0      205     156       143      0.001   0.000  0.02     0.000
fabric  1      2        2 b16              0      0      34      80        277      0.015   0.026  0.00     0.000
fabric  2      16       16 b16             14     0      273     176       333      0.115   0.037  0.02     0.000
======  =====  =======  =================  =====  =====  ======  ========  =======  ======  =====  =======  ========

Of a partition's 736 buffers, 576 lie behind gates and draw 0.40 mW, while
124 ungated buffers draw 2.46 mW and the tree builder's 33 balancing buffers
(``delaybuf``, all ``sg13g2_buf_16`` driving one to three clock inputs) draw
0.85 mW. The top's 312 ungated buffers draw 6.69 mW and its 56 balancing
buffers 1.38 mW. The top's tree is 21 levels deep because it is balanced to
the partition's view latency, and 74 of its buffers only repeat the clock to
one other buffer.

The switching power of the clock nets splits as follows, by the capacitance
of what each net drives (mW):

================  ==========  =====  =====  =======  ======  =========  =====
Tree              Register    SRAM   Gate   Buffer   Dummy   Partition  Wire
                  clock pins  pins   pins   inputs   loads   pins
================  ==========  =====  =====  =======  ======  =========  =====
partition         0.251       0.001  0.079  0.358    0.033   -          0.910
top, clk_router   0.741       0.001  0.026  0.704    0.097   0.052      3.157
top, clk_fabric   0.021       -      -      0.020    0.003   -          0.019
================  ==========  =====  =====  =======  ======  =========  =====

Clock gates
-----------

The duty is the share of cycles in which the gate's enable is high, read from
the SAIF on the gate's ``GATE`` pin. The share of cycles in which the gated
clock pulses, from its toggle count, agrees with it to within 0.0005 for
every gate. Repeated gates are folded into one row.

Each partition:

==========================================================  =====  =====  =====  ===============================================================
Gate                                                        Gates  Flops  Duty   Register groups (flops)
==========================================================  =====  =====  =====  ===============================================================
u_lookup.u_launch.u_data_gate                               1      32     0.440  bus_out_data 32
u_lookup.u_launch.u_queue.g_entry[*].u_gate                 4      148    0.000  stored 148
u_lookup.u_registers.g_map.u_dead_mask.u_gate               1      5      0.005  value 5
u_lookup.u_registers.g_map.u_map.g_entry[*].u_entry.u_gate  64     384    0.005  value 384
u_lookup.u_registers.u_disabled_drops.u_gate                1      16     0.005  count 16
u_lookup.u_registers.u_double_errors.u_gate                 1      16     0.005  count 16
u_lookup.u_registers.u_drained.u_gate                       1      16     0.005  count 16
u_lookup.u_registers.u_parity_errors.u_gate                 1      16     0.005  count 16
u_lookup.u_registers.u_single_errors.u_gate                 1      16     0.005  count 16
u_lookup.u_registers.u_source_mask.u_gate                   1      4      0.005  value 4
u_lookup.u_registers.u_status_gate                          1      11     0.005  status_index 10, status_seen 1
u_lookup.u_registers.u_wait_bound.u_gate                    1      8      0.005  value 8
u_lookup.u_registers.u_zero_mask_drops.u_gate               1      16     0.005  count 16
u_lookup.u_request_gate                                     1      45     0.005  request_wdata 32, request_addr 12, request_write 1
u_lookup.u_response_gate                                    1      32     0.005  cfg_rdata 32
u_lookup.u_table.g_bank[*].u_capture_gate                   2      128    0.220  captured 128
u_lookup.u_table.u_access_gate                              1      76     0.002  access_data 64, access_index 10, access_upper 1, access_write 1
u_lookup.u_table.u_staged.u_gate                            1      32     0.006  value 32
u_merge.g_slot[*].u_slot.u_arrival_gate                     4      128    0.110  arrival_event 128
u_merge.g_slot[*].u_slot.u_store_gate                       4      1024   0.000  held_event 1024
==========================================================  =====  =====  =====  ===============================================================

The top:

===================================================  =====  =====  =====  ===================================================================
Gate                                                 Gates  Flops  Duty   Register groups (flops)
===================================================  =====  =====  =====  ===================================================================
u_config_bus.u_port_enable.u_gate                    1      5      0.005  value 5
u_config_bus.u_start_gate                            1      51     0.023  cfg_wdata 32, cfg_addr 12, enable_selected 1, cfg_write 1, target 5
u_crossing.u_rdata_gate                              1      32     0.023  rdata 32
u_local_lookup.u_launch.u_data_gate                  1      32     0.440  bus_out_data 32
u_local_lookup.u_launch.u_queue.g_entry[*].u_gate    4      144    0.000  stored 144
u_local_lookup.u_registers.u_disabled_drops.u_gate   1      16     0.005  count 16
u_local_lookup.u_registers.u_double_errors.u_gate    1      16     0.005  count 16
u_local_lookup.u_registers.u_drained.u_gate          1      16     0.005  count 16
u_local_lookup.u_registers.u_parity_errors.u_gate    1      16     0.005  count 16
u_local_lookup.u_registers.u_single_errors.u_gate    1      16     0.005  count 16
u_local_lookup.u_registers.u_source_mask.u_gate      1      4      0.005  value 4
u_local_lookup.u_registers.u_status_gate             1      11     0.005  status_index 10, status_seen 1
u_local_lookup.u_registers.u_wait_bound.u_gate       1      8      0.005  value 8
u_local_lookup.u_registers.u_zero_mask_drops.u_gate  1      16     0.005  count 16
u_local_lookup.u_request_gate                        1      45     0.005  request_wdata 32, request_addr 12, request_write 1
u_local_lookup.u_response_gate                       1      32     0.005  cfg_rdata 32
u_local_lookup.u_table.g_bank[*].u_capture_gate      2      128    0.220  captured 128
u_local_lookup.u_table.u_access_gate                 1      76     0.002  access_data 64, access_index 10, access_upper 1, access_write 1
u_local_lookup.u_table.u_staged.u_gate               1      32     0.006  value 32
u_local_merge.g_slot[*].u_slot.u_arrival_gate        4      128    0.110  arrival_event 128
u_local_merge.g_slot[*].u_slot.u_store_gate          4      1024   0.110  held_event 1024
===================================================  =====  =====  =====  ===================================================================

Flops behind no gate and their load rate
----------------------------------------

Each partition has 417 flops behind no gate in 67 register groups, and the
top 1366 in 126 groups. The report lists them all. The tables below give the
groups of eight or more, with the share of cycles in which the group takes
new data (load) and the share in which its value changes (change, the Q
toggle count a cycle, an upper bound). For a flop that holds through its own
data logic, the script cuts the data pin's cone at growing depth and looks
for a net that, at one value, makes the data pin equal the flop's output
whatever the other inputs do. The load rate is the duty of that net's other
value (select). Inputs that never toggle under the workload count as
constants. A flop without such a net loads every cycle. The groups in bold
are ungated, eight flops or more, and load in under half the cycles, so they
are the candidates for new gates.

Each partition:

=======================================  =====  =====  ======  =========================
Register group                           Flops  Load   Change  Method (flops)
=======================================  =====  =====  ======  =========================
**u_lookup.u_launch.credits**            20     0.289  0.001   every cycle 5, select 15
u_lookup.u_registers.double_event_index  10     1.000  0.157   every cycle 10
**u_lookup.u_skid.head_data**            32     0.440  0.125   select 32
**u_lookup.u_skid.spare_data**           32     0.000  0.000   select 32
u_lookup.u_table.result_delay            8      1.000  0.168   every cycle 8
u_lookup.u_table.result_index            10     1.000  0.157   every cycle 10
u_lookup.u_table.result_target           16     1.000  0.164   every cycle 16
u_lookup.u_table.result_timestamp        15     1.000  0.058   every cycle 15
u_lookup.u_table.stage1_index            10     1.000  0.157   every cycle 10
u_lookup.u_table.stage1_timestamp        15     1.000  0.058   every cycle 15
u_lookup.u_table.stage2_index            10     1.000  0.157   every cycle 10
u_lookup.u_table.stage2_timestamp        15     1.000  0.058   every cycle 15
**u_merge.g_slot[*].u_slot.held_valid**  32     0.344  0.000   every cycle 11, select 21
**u_merge.u_stage.skid_data**            32     0.000  0.000   select 32
**u_merge.u_stage.tx_data**              32     0.440  0.141   select 32
u_merge.wait_count                       32     1.000  0.010   every cycle 32
=======================================  =====  =====  ======  =========================

The top:

=============================================  =====  =====  ======  ========================
Register group                                 Flops  Load   Change  Method (flops)
=============================================  =====  =====  ======  ========================
**u_ahb.address**                              14     0.048  0.013   select 14
**u_ahb.ahb_hrdata**                           32     0.009  0.000   select 32
**u_ahb.wdata**                                32     0.053  0.023   select 32
**u_local_lookup.u_launch.credits**            16     0.298  0.001   every cycle 4, select 12
u_local_lookup.u_registers.double_event_index  10     1.000  0.151   every cycle 10
**u_local_lookup.u_skid.head_data**            32     0.440  0.123   select 32
**u_local_lookup.u_skid.spare_data**           32     0.000  0.000   select 32
u_local_lookup.u_table.result_delay            8      1.000  0.169   every cycle 8
u_local_lookup.u_table.result_index            10     1.000  0.151   every cycle 10
u_local_lookup.u_table.result_target           16     1.000  0.165   every cycle 16
u_local_lookup.u_table.result_timestamp        15     1.000  0.058   every cycle 15
u_local_lookup.u_table.stage1_index            10     1.000  0.151   every cycle 10
u_local_lookup.u_table.stage1_timestamp        15     1.000  0.058   every cycle 15
u_local_lookup.u_table.stage2_index            10     1.000  0.151   every cycle 10
u_local_lookup.u_table.stage2_timestamp        15     1.000  0.058   every cycle 15
u_local_merge.g_slot[*].u_slot.held_valid      32     0.993  0.000   every cycle 24, select 8
**u_local_merge.u_stage.skid_data**            32     0.000  0.000   select 32
**u_local_merge.u_stage.tx_data**              32     0.440  0.152   select 32
u_local_merge.wait_count                       32     0.983  0.010   every cycle 31, select 1
**u_spine0.bus_in_data**                       128    0.110  0.036   select 128
**u_spine0.cfg_rdata**                         32     0.005  0.000   select 32
**u_spine0.partition_cfg_addr**                12     0.005  0.001   select 12
**u_spine0.partition_cfg_wdata**               32     0.005  0.002   select 32
**u_spine1.bus_in_data**                       128    0.110  0.035   select 128
**u_spine1.cfg_rdata**                         32     0.005  0.000   select 32
**u_spine1.partition_cfg_addr**                12     0.005  0.001   select 12
**u_spine1.partition_cfg_wdata**               32     0.005  0.002   select 32
**u_spine2.bus_in_data**                       128    0.110  0.035   select 128
**u_spine2.cfg_rdata**                         32     0.005  0.000   select 32
**u_spine2.partition_cfg_addr**                12     0.005  0.001   select 12
**u_spine2.partition_cfg_wdata**               32     0.005  0.002   select 32
**u_spine3.bus_in_data**                       128    0.110  0.036   select 128
**u_spine3.cfg_rdata**                         32     0.005  0.000   select 32
**u_spine3.partition_cfg_addr**                12     0.005  0.001   select 12
**u_spine3.partition_cfg_wdata**               32     0.005  0.002   select 32
=============================================  =====  =====  ======  ========================

Of the flops that synthesis named as enable flops (``$_DFFE``) and that sit
behind no gate, the search finds the select of 132 in 167 in a partition and
1037 in 1077 at the top. The rest (``wait_count``, whose increment sits
deeper than four cells, and single valid bits that also clear) count as
loading every cycle, which understates their saving.

Power by unit
-------------

A cell with an RTL name belongs to the unit of its instance path. Synthesis's
unnamed logic cells go to the unit whose flops, gate enables, SRAM inputs or
ports their output reaches, or to that unit's shared logic. Clock buffers and
dummy loads go to the unit whose clock pins they alone reach, or to the
shared clock. Buffers the flow added for repair, hold, ports, spares,
antennas and scan are their own units by name prefix. The report also gives
two levels of hierarchy. Each partition (mW):

====================  =====  =========  =====  =====  =====  =====
Unit                  Cells  Registers  Logic  Clock  SRAMs  Total
====================  =====  =========  =====  =====  =====  =====
u_lookup              6268   1.810      0.258  1.934  0.834  4.836
shared clock          92     0.000      0.000  1.771  0.000  1.771
u_merge               13508  0.854      0.087  0.303  0.000  1.244
flow buffers: repair  2802   0.000      0.386  0.000  0.000  0.386
flow buffers: spares  224    0.102      0.000  0.000  0.000  0.102
flow buffers: ports   351    0.000      0.074  0.000  0.000  0.074
flow buffers: scan    16     0.040      0.000  0.000  0.000  0.040
flow buffers: hold    401    0.000      0.030  0.000  0.000  0.030
u_reset_retime        2      0.005      0.000  0.000  0.000  0.005
====================  =====  =========  =====  =====  =====  =====

The top (mW):

====================  =====  =========  =====  =====  =====  =====
Unit                  Cells  Registers  Logic  Clock  SRAMs  Total
====================  =====  =========  =====  =====  =====  =====
shared clock          202    0.000      0.000  4.612  0.000  4.612
u_local_lookup        4210   1.673      0.170  1.349  1.002  4.194
flow buffers: repair  5798   0.019      3.231  0.000  0.000  3.250
u_local_merge         14627  1.476      0.138  1.284  0.000  2.897
u_spine3              650    1.048      0.007  0.458  0.000  1.514
u_spine1              653    1.035      0.008  0.467  0.000  1.510
u_spine0              655    1.031      0.009  0.432  0.000  1.472
u_spine2              650    1.037      0.008  0.420  0.000  1.465
u_ahb                 395    0.196      0.005  0.135  0.000  0.336
flow buffers: spares  354    0.154      0.000  0.052  0.000  0.206
flow buffers: ports   451    0.000      0.153  0.000  0.000  0.153
partitions            16     0.000      0.000  0.118  0.000  0.118
u_config_bus          182    0.043      0.000  0.031  0.000  0.075
flow buffers: hold    220    0.000      0.048  0.000  0.000  0.048
u_crossing            291    0.027      0.000  0.020  0.000  0.047
flow buffers: scan    16     0.037      0.000  0.000  0.000  0.037
spike_router          6      0.019      0.000  0.013  0.000  0.032
u_router_reset_sync   3      0.010      0.000  0.000  0.000  0.010
u_top_reset           2      0.005      0.000  0.000  0.000  0.005
u_partition_reset     3      0.005      0.000  0.000  0.000  0.005
u_fabric_reset_sync   3      0.004      0.000  0.000  0.000  0.004
====================  =====  =========  =====  =====  =====  =====

Savings
-------

Each change is weighed on release 1.3's final layout with its extracted
wires, so none of them accounts for a new tree's wires or timing. Leaf
drivers sized by load take, for each leaf driver, the smallest of
``sg13g2_buf_2``, ``sg13g2_buf_4`` and its own cell whose pins see at most
0.130 ns at typical. That is about the flow's 0.2 ns target at slow, since
release 1.3 reads 126 ps at typical where slow reads about 190 ps. It leaves
1956 of the four partitions' 2012 leaf drivers on ``sg13g2_buf_2``, and 446
of 532 at the top. Putting every leaf driver on ``sg13g2_buf_4`` takes the
worst clock pin to 294 ps, so it is not counted. Sizing down swaps every
logic and register cell one drive down where its slow-corner slack is at
least 0.84 ns (the fill keep-out's 0.4 ns plus the largest measured fill
loss, 0.44 ns). That is 817 cells a partition and 5264 at the top, and their
slack is not timed again after the swap. New gates save the flops' internal
power and their clock pins' share of the leaf net's switching, times one less
the load rate, less 1.94 uW a gate. One gate ahead of a unit's gates applies
where the unit's own ungated branch feeds nothing but its gates, as the 33
buffers (0.66 mW) that feed the 74 gates of ``u_lookup.u_registers`` in each
partition. Its duty is taken as the sum of those gates' duties, an upper
bound.

=====================================  =========  ======  ======  =======  =======
Change                                 Partition  Top     Block   Slew ps  Counted
                                       mW         mW      mW
=====================================  =========  ======  ======  =======  =======
Every leaf driver on sg13g2_buf_4      0.604      1.372   3.788   294      no
Leaf drivers sized by load             0.798      1.515   4.706   130      yes
Trunk buffers one size down            0.404      0.734   2.351   128      yes
Dummy loads removed                    0.032      0.116   0.245   126      yes
Balancing buffers on sg13g2_buf_4      0.501      0.846   2.852   126      yes
Sizing down in the routed repair       0.016      0.404   0.467   126      yes
Fewer levels (chain buffers removed)   0.020      0.753   0.833   -        no
One gate ahead of a unit's gates       0.413      0.190   1.843   -        yes
New gates on the flagged groups        0.725      4.725   7.626   -        yes
Counted                                2.890      8.529   20.090
=====================================  =========  ======  ======  =======  =======

The swap trials made together save 6.983 mW in the partitions and 3.621 mW at
the top, against 7.007 and 3.614 mW when summed apart, so they add up. The
dummy loads' trial puts them on ``sg13g2_inv_1``, so their removal saves a
little more. The fewer-levels row is the power of the buffers that repeat
the clock to one buffer alone, and it is not counted because the trunk trial
resizes the same buffers.

=================  ===========  =================  ===========
Figure             Release 1.3  With the counted   Release 1.4
                                savings            limit
=================  ===========  =================  ===========
Block              55.94 mW     35.85 mW           50.0 mW
Worst partition    8.516 mW     5.63 mW            7.7 mW
Top's own share    21.99 mW     13.46 mW           19.2 mW
=================  ===========  =================  ===========

On these estimates the tree changes alone (1.74 mW a partition, 10.15 mW for
the block) or the gating alone (1.14 and 9.47 mW) would meet both limits,
while the leaf sizing alone would not meet the partition's (0.80 mW against a
0.82 mW gap). The biggest single figures are the leaf sizing and the top's
gates on the spine's ``bus_in_data`` (128 flops a spine stage at 11% load,
0.60 mW each). The top's share is in the split's terms, and the plan's
19.2 mW is in signoff's, which differ by 0.02 mW in release 1.3.

What was not checked
--------------------

No tree was rebuilt and no layout routed. The trials keep release 1.3's
wires, skew and insertion delay, so hold at every register pair, the banks'
lead of at least 0.87 ns at slow and 0.30 ns at fast (review row R23), the
partition's view latency and the top's balance are not checked, and the hold
cells that a smaller tree needs are not counted. Clock slew is checked at
typical only. Sized-down cells' slack is not timed again, and their effect
on Metal2 fill (R25) is not measured. Load rates come from the workload
alone, and a skid buffer that never loads here loads under back pressure.
The simulation has no delays, so glitches are not counted. The shared gate's
figure overlaps the trunk trial on the same buffers, and the new gates'
figure overlaps the leaf sizing on the clock pins' share. As review row R26
says, only a routed candidate's signoff ``power_mw`` can accept it.
