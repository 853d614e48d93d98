Top-level placement by regions
==============================

These runs placed the top with the spine stage (commit 9fe7f64) and the
regions of the closure plan: the local merge with its arrival registers, the
local skid and the local output stage west of the top's SRAMs under the local
port pins, the local lookup along the SRAMs' pins, the AHB slave, crossing and
configuration bus east of the SRAMs, and each partition's spine registers in
eight rows above that partition. They ran outside make on the netlist of
9fe7f64, from the floorplan to the placed timing report, with four threads.

What the tools reported
-----------------------

Synthesis named only registers and gates, so each unnamed cell joins the group
that most of its grouped neighbours belong to. From 5,593 named cells the vote
grouped 14,029 more in six steps. The regions, each sized for its group at
half the placement density or less::

   region  x0       y0      x1       y1       cells  cell_area  fill
   local   1547.11  836.70  2705.36  1160.46  13777  187498     0.500
   lookup  2715.36  863.44  4304.32   959.12   3629   76012     0.500
   config  4314.32  836.70  4514.32  1160.46    826   18365     0.284
   spine0   410.60  802.68  1937.56   832.92    353   15994     0.346

The first attempt made each region an instance list of the region object
alone. The global placer ignored it (only the top-level region in its log) and
2,734 of the local group's cells ended outside. With a group per region the
placer then stopped::

   [INFO GPL-0014] Region name: local.
   [INFO GPL-0017] Fixed instances area:       328518.893 um^2
   [ERROR GPL-0301] Utilization 617.084 % exceeds 100%.

It counts both SRAM halo blockages (two of 804.48 x 201.34 um) as fixed area
inside every region, however far away. The halos are now lifted while the
regions stand and put back before legalization.

Timing-driven placement then kept its own buffers outside the regions, because
they join no group, and the local merge's slot-to-output paths crossed the
band to reach them::

   timing:   -4.176 ns from u_local_merge.g_slot[2].u_slot.held_event[0][30]$_DFF_P_/Q
                       to u_local_merge.u_stage.tx_data[4]$_DFFE_PN0P_/D

Discarding those buffers (``-keep_resize_below_overflow 0``) stopped the
placer in its virtual repair (``[CRITICAL RSZ-2008] buffering pin _27770_/Y:
wire step options empty``). Placement by wire length alone, with repair and
port buffers after the regions are released, gave::

   place: region local, 13777 cells, 0 outside
   timing: worst setup slack -0.049 ns, -0.6% of the period
   timing: total negative slack -0.401 ns
   timing:   -0.049 ns from u_local_merge.g_slot[1].u_slot.arrival_event[23]$_DFF_P_/Q
                       to u_local_merge.g_slot[3].u_slot.held_event[1][48]$_DFF_P_/D

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - Setup WNS (ns)
     - TNS (ns)
     - Local merge span, 10th to 90th percentile (um)
   * - First pass, no regions, before the spine stage
     - +0.017
     - 0
     - 1,210 x 257
   * - Regions, timing-driven placer with its buffers
     - -4.176
     - -3,336.5
     - 900 x 273
   * - Regions, placement by wire length
     - -0.049
     - -0.401
     - 900 x 273

The worst paths left are inside the local merge, the one-cycle loop of head
compares, grant and shift, and the bus paths no longer appear among them. The
regions hold only during global placement: repair, clock and hold buffers join
no group, so legalization inside a standing region would push them away from
the cells that they serve. The placed picture
(``runs/spike_router/spike_router_placed.png``) shows each group's registers
in its own colour and the regions as outlines.

What went unchecked
-------------------

These runs read the functional constraints with the scan inputs free, as the
flow does, and stopped at placement and, for two trials, at global route. The
timing before the clock tree rests on estimated wires. The same settings are in
the flow's stage ``3_1_global_place`` from commit b06cdce.
